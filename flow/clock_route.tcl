set corners {slow fast}
source flow/setup.tcl
source flow/clock_wires.tcl
read_db $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set_wire_models
file mkdir $flow_dir/reports

# antennas
repair_antennas -iterations 5
check_antennas

# clock pass
# The detailed router takes a guide's layers as a cost, not a bound. Routed together with the signals, or alone on
# their guides, the nets above the leaves kept runs on M2 and M3 away from their pins. They are therefore routed first
# and alone, with M2 and M3 closed to them by obstructions apart from windows around their pins.
set_thread_count 12
set upper [upper_clock_nets]
set held [hold_signal_nets $upper]
set obstructions [close_lower_layers $upper 1.0]
detailed_route \
  -droute_end_iter 64 \
  -output_drc $flow_dir/reports/5_2_clock_drc.rpt \
  -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
release_signal_nets $held

write_db $flow_dir/5_2_clock.odb
