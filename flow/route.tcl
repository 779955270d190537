set corners {slow fast}
source flow/setup.tcl
source flow/clock_wires.tcl
source flow/clock_spacing.tcl
read_db $flow_dir/5_2_clock.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set_wire_models

# The clock wires are fixed, so that the signal route cannot rip them up, and kept clear by the rule's spacing on the
# clock layers.
set upper [upper_clock_nets]
foreach net $upper {
  fix_wire $net
}
set keepouts [clock_keepouts $upper M4 M7]

# detailed route
# The router keeps the design that it read at its first call and reads only the guides again at a later one, so the
# signal route runs in a session of its own. The layers come from set_routing_layers, M2 to M7. The router alone
# takes 12 threads, a fixed count so that the run repeats.
set_thread_count 12
detailed_route \
  -droute_end_iter 64 \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $flow_dir/5_route.odb
