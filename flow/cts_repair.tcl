set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/4_1_tree.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_wire_models

global_connect
estimate_parasitics -placement

repair_clock_nets
detailed_placement

# setup and hold repair
# The hold margin covers the difference between the placement estimate and the extracted wires. Nets of more than 64
# loads are split, because such a net's routed slew can run a third over its global-route estimate (run 28, 74 loads,
# 0.3395 ns against 0.32).
estimate_parasitics -placement
set_max_fanout 64 [current_design]
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

apply_clock_rule
write_db $flow_dir/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source flow/report.tcl
