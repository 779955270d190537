set corners {slow fast}
source flow/setup.tcl
source flow/slvt.tcl
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]

# An SLVT cell has the outline and pins of its LVT twin, so a swap needs no placement or routing change.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# timing on the extracted wires of the routed design
foreach corner $corners {
  read_spef -corner $corner $flow_dir/5_route.spef
}
set stage 5_3_eco_start
source flow/report.tcl

# swaps on the worst setup paths
# Every LVT logic cell on the worst path is swapped to its SLVT twin, and the next worst path is taken, until setup
# has 3 ps to spare. Registers are left as they are.
set db [ord::get_db]
set margin 3.0
set swapped 0
for {set round 0} {$round < 40} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  if {$slack >= $margin} break
  set count 0
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    set master [$inst getMaster]
    if {[$master isSequential] || ![string match *_ASAP7_75t_L [$master getName]]} continue
    set twin [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [$master getName]]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr count
  }
  puts [format "eco: %.1f ps at %s, %d cells to SLVT" $slack [get_full_name [get_property $path endpoint]] $count]
  if {!$count} break
  incr swapped $count
}
puts "eco: $swapped cells swapped to SLVT"
write_db $flow_dir/5_3_eco.odb
