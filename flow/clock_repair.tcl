set corners {slow fast}
source flow/setup.tcl
source flow/clock_wires.tcl
read_db $flow_dir/5_2_clock.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set_wire_models

# clock repair
# Where the pin windows of two clock nets overlap, one net can run through the other's window. Each net left with such
# a run is routed again alone, with every other clock wire fixed and only its own windows open. The router keeps the
# design that it read at its first call, so each pass runs in a session of its own.
set upper [upper_clock_nets]
set rerouted [lmap net $upper {expr {[llength [away_runs $net]] ? $net : [continue]}}]
puts "clock repair: [llength $rerouted] nets with runs on M2 and M3 away from their pins"
if {![llength $rerouted]} {
  exit
}
foreach net $upper {
  if {$net in $rerouted} {
    odb::dbWire_destroy [$net getWire]
  } else {
    fix_wire $net
  }
}
set_thread_count 12
set held [hold_signal_nets $upper]
set obstructions [close_lower_layers $rerouted 1.0]
detailed_route \
  -droute_end_iter 64 \
  -output_drc $flow_dir/reports/5_2_clock_repair_drc.rpt \
  -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
release_signal_nets $held

write_db $flow_dir/5_2_clock.odb
