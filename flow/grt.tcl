set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_wire_models
file mkdir $flow_dir/reports

# global route
# Signals stay on M2 to M7. A quarter of each layer's tracks is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
apply_clock_rule
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose

# repair with global-route parasitics
# Slews that met the limit on the global-route estimate came out up to 11% over it once extracted (run 18), so the
# repair keeps a 20% margin.
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
apply_clock_rule
global_route -end_incremental

# Hold came out 10 ps under its global-route figure once the wires were extracted (run 31), so a margin of 24 ps
# leaves most endpoints above the block's own 10 ps, and the ECO stage repairs the rest on the routed design.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 24
global_route -start_incremental
detailed_placement
apply_clock_rule
global_route -end_incremental

write_db $flow_dir/5_1_grt.odb
estimate_parasitics -global_routing
set stage 5_1_grt
source flow/report.tcl
