set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]
set_wire_models
file mkdir $flow_dir/reports

# antennas
repair_antennas -iterations 5
check_antennas

# detailed route
# The layers come from set_routing_layers, M2 to M7. The router alone takes 12 threads, a fixed count so that the run
# repeats.
set_thread_count 12
detailed_route \
  -droute_end_iter 64 \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -verbose 1

# fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $flow_dir/5_route.odb
