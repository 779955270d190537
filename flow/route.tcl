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

# clock pass
# The detailed router takes a guide's layers as a cost, not a bound. Routed together with the signals, or alone on
# their guides, the nets above the leaves kept runs on M2 and M3 away from their pins. They are therefore routed first
# and alone, with M2 and M3 closed to them by obstructions apart from windows around their pins. Every other net is
# made special for this pass, which the router leaves alone, and its guides are held aside meanwhile.
set_thread_count 12
set upper {}
set held {}
set held_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend upper $net
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  lappend held $net
  lappend held_guides $guides
  $net clearGuides
  $net setSpecial
}

# pin windows, 1 um around each pin of the upper nets
set reach [ord::microns_to_dbu 1.0]
set windows {}
foreach net $upper {
  set boxes [lmap term [$net getITerms] {$term getBBox}]
  foreach port [$net getBTerms] {
    lappend boxes [$port getBBox]
  }
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
      [expr {[$box yMax] + $reach}]]
  }
}

# obstructions over the rest of the die, band by band between window edges
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [expr {max([lindex $window 1], [$die yMin])}] [expr {min([lindex $window 3], [$die yMax])}]
}
set edges [lsort -integer -unique $edges]
set closed {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set spans {}
  foreach window $windows {
    lassign $window left low right high
    if {$low < $top && $high > $bottom} {
      lappend spans [list $left $right]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $x} {
      lappend closed [list $x $bottom $left $top]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$die xMax]} {
    lappend closed [list $x $bottom [$die xMax] $top]
  }
}
set obstructions {}
foreach name {M2 M3} {
  set layer [[ord::get_db_tech] findLayer $name]
  foreach box $closed {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  }
}
puts "clock pass: [llength $upper] nets above the leaves, [llength $held] nets held, [llength $windows] pin windows"

detailed_route \
  -droute_end_iter 64 \
  -output_drc $flow_dir/reports/5_2_clock_drc.rpt \
  -verbose 1

# open the lower layers and give back the other nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
# A new guide goes to the head of its net's list, and the router needs the list in global route's order, so the
# guides are made again from the last.
foreach net $held guides $held_guides {
  $net clearSpecial
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer left bottom right top congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $left $bottom $right $top] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# detailed route
# The clock wires stand as they are through the first three passes, and one is ripped up only where it takes part in
# a violation. The layers come from set_routing_layers, M2 to M7. The router alone takes 12 threads, a fixed count so
# that the run repeats.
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
