# timing repair of the ECO's routed database
# Release 1.1's ECO stage (flow/eco.tcl) with four changes, because release 1.1's flow scripts stay as released:
# - Slew and capacitance are repaired with LVT buffers on the nets that the edit made long.
# - Hold is repaired with LVT buffers alone, and no cell is swapped to RVT. An RVT cell brings the RVT implant layers
#   into the LEF abstract's obstructions, and the ECO keeps release 1.1's LEF from its second line on (finding E6).
#   Run 48's repair needed a buffer in any case (7.2 ps of hold at the new frame_count[0] scan input), and once a
#   buffer is routed in, a swap saves no routing.
# - The refill after the hold buffers offers SLVT fill as well as LVT, since the placer finds no LVT fill beside
#   release 1.1's SLVT swaps (DPL-0050).
# - The setup swaps skip the points of a path that lie on a port, where release 1.1's stage stopped on a path from
#   scan_en in run 48's first attempt.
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
    if {$inst eq "NULL"} continue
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

# electrical rules and hold, by buffers on the routed design
# The new flops lie near the counters, and the chain ends and scan_out buffers that they join lie anywhere, so the
# stitching and the counter's own nets can be long: run 48's first sign-off found 70 pins over the 320 ps slew limit
# at SS on them. Those nets are buffered first (LVT, with the flow's 20% slew margin), and hold buffers follow.
# A cell of release 1.1 that the repair resizes keeps its place, and goes back to its old master if it then overlaps
# a neighbour; a resized cell of the frame counter is legalized again like a new buffer.
# Fill is taken out to make room, every existing cell is locked so that only the new buffers are legalized, and the
# wires of every net on a new buffer are removed, since their old routes end on pins that have moved to another
# net. The router then routes those nets alone and keeps every other wire.
set hold [worst_slack min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts [format "eco: worst hold %.1f ps, margin %.1f ps, %d slew and %d capacitance violations" $hold $hold_margin \
  $slews $capacitances]
if {$hold < $hold_margin || $slews || $capacitances} {
  remove_fillers
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental -allow_congestion
  set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
  repair_design -slew_margin 20
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

  # resized cells
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [[$inst getMaster] getName] ne [dict get $existing $name]} {
      lappend resized $inst
    }
  }
  set kept {}
  set movable {}
  foreach inst $resized {
    # the frame counter's own cells may move in legalization, since release 1.1 has no place for them to keep
    if {[string match eco_frame_* [$inst getName]] || [string match *u_counters.frame_* [$inst getName]]} {
      lappend kept $inst
      dict set movable [$inst getName] 1
      continue
    }
    set box [$inst getBBox]
    set overlap 0
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] &&
          [$box yMax] > [$other_box yMin]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      $inst swapMaster [$db findMaster [dict get $existing [$inst getName]]]
    } else {
      lappend kept $inst
    }
  }
  puts [format "eco: %d cells resized, %d of them kept, %d sent back for lack of room" [llength $resized] \
    [llength $kept] [expr {[llength $resized] - [llength $kept]}]]
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  puts [format "eco: after the buffers, worst hold %.1f ps, %d slew and %d capacitance violations" \
    [worst_slack min] $slews $capacitances]
  # The stage stops rather than route a design that sign-off's electrical check would fail. On run 48's routed
  # database 18 pins were left on the long scan links, from release 1.1's chain ends (whose SDFHx1 drivers have no
  # room to grow) to the new flops and from the new chain ends to the scan_out buffers.
  if {$slews || $capacitances} {
    error "eco: $slews slew and $capacitances capacitance violations left after the repair"
  }

  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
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
  foreach inst [concat $added $kept] {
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

  # fill of the threshold voltages that the cells use, so that a gap beside an SLVT cell is filled too (DPL-0050)
  set fill_masters {}
  foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

write_db $flow_dir/5_3_eco.odb
