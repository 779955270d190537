set corners {slow fast}
source flow/setup.tcl
source flow/slvt.tcl
source flow/clock_wires.tcl
source flow/clock_spacing.tcl
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# SLVT and RVT cells have the outline and pins of their LVT twins, so a swap needs no placement or routing change.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# timing on the extracted wires of the routed design
foreach corner $corners {
  read_spef -corner $corner $flow_dir/5_route.spef
}
set stage 5_3_eco_start
source flow/report.tcl

# block margins
# The block keeps 10 ps of setup at the slow corner and 10 ps of hold at the fast corner for what a top adds when it
# times it. The stage aims 2 ps above them, because its own extraction and sign-off's differ by up to 2 ps on hold.
set setup_margin 12.0
set hold_margin 12.0

proc worst_slack {delay} {
  get_property [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0] slack
}

# swaps on the worst setup paths
# Every LVT logic cell on the worst path is swapped to its SLVT twin, and the next worst path is taken, until setup
# has its margin. Registers are left as they are.
set db [ord::get_db]
set swapped 0
for {set round 0} {$round < 60} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  if {$slack >= $setup_margin} break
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

# swaps on the fastest hold paths
# The LVT cells of each path under the hold margin, its launching register included, are swapped to their RVT
# twins while their outputs keep 40 ps of setup at the slow corner. A path's cells are read before any timing query,
# because a query after a swap invalidates the paths found.
set slowed 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $paths]} break
  set names {}
  foreach path $paths {
    foreach point [lrange [get_property $path points] 0 end-1] {
      dict set names [get_full_name [[get_property $point pin] instance]] 1
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set twin [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$inst getMaster] getName]]]
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {$twin eq "NULL" || ![llength $outputs] || [get_property [lindex $outputs 0] slack_max] < 40.0} continue
    $inst swapMaster $twin
    incr count
  }
  puts [format "eco: %d paths under the hold margin, %d cells to RVT" [llength $paths] $count]
  if {!$count} break
  incr slowed $count
}
puts "eco: $slowed cells swapped to RVT"

# hold buffers on the routed design
# Fill is taken out to make room, every existing cell is locked so that only the new buffers are legalized, and the
# wires of every net on a new buffer are removed, since their old routes end on pins that have moved to another
# net. The router then routes those nets alone and keeps every other wire.
set hold [worst_slack min]
puts [format "eco: worst hold %.1f ps, margin %.1f ps" $hold $hold_margin]
if {$hold < $hold_margin} {
  remove_fillers
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  global_route -start_incremental -allow_congestion
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $existing [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  set rerouted {}
  set boxes {}
  set clearance [ord::microns_to_dbu 0.2]
  foreach inst $added {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] $net
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }

  # Wires of other nets that cross a new buffer on M1 to M3 would meet its pins, and the router keeps every
  # routed net as it is in its first passes, so those nets are routed again as well.
  set decoder [odb::new_dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    $decoder begin $wire
    set low 0
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
        set low [expr {[[$decoder getLayer] getRoutingLevel] <= 3}]
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
          set last {}
        }
        continue
      }
      if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      if {!$low} {
        set last [list $x $y]
        continue
      }
      if {![llength $last]} {
        set last [list $x $y]
      }
      lassign $last last_x last_y
      set last [list $x $y]
      foreach box $boxes {
        lassign $box left bottom right top
        if {max($x, $last_x) >= $left && min($x, $last_x) <= $right && max($y, $last_y) >= $bottom &&
            min($y, $last_y) <= $top} {
          dict set rerouted [$net getName] $net
          break
        }
      }
      if {[dict exists $rerouted [$net getName]]} break
    }
  }
  foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: [llength $added] hold buffers, [dict size $rerouted] nets routed again"

  # The router takes 12 threads, as in the routing stage, so that the run repeats. The clock wires are kept clear
  # by the rule's spacing, as in the signal route.
  set keepouts [clock_keepouts [upper_clock_nets] M4 M7]
  set_thread_count 12
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $flow_dir/reports/5_3_eco_drc.rpt \
    -verbose 1
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  if {[file size $flow_dir/reports/5_3_eco_drc.rpt] > 0} {
    error "eco: routing violations after the hold buffers, in reports/5_3_eco_drc.rpt"
  }
  if {[check_antennas]} {
    error "eco: antenna violations after the hold buffers"
  }

  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
  global_connect
  check_placement -verbose
}

write_db $flow_dir/5_3_eco.odb
