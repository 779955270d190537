# metal of a net's wire on the routing levels low to high, as {layer left bottom right top}: segments, patches and
# the metal of each via
proc wire_rects {net low high} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
          lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      set boxes [expr {$via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
      set via_left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set via_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set x [expr {[$shape xMin] - $via_left}]
      set y [expr {[$shape yMin] - $via_bottom}]
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
          continue
        }
        lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
          [expr {$y + [$box yMax]}]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $rects
}

# clock keep-outs
# The signal route takes the fixed clock wires as fixed shapes and keeps other wires only the layer's spacing from
# them, not the clock rule's. An obstruction that reaches from each clock wire by the difference between the two
# spacings makes up the rest, because a wire keeps the layer's spacing from an obstruction. The keep-outs cover the
# clock layers only. On M2 and M3 the clock nets reach their pins, where the rule is tapered to the layer's spacing.
# A keep-out that would cover another net's pin is left out, so that the pin stays reachable.
proc clock_keepouts {nets low high} {
  set block [ord::get_db_block]
  set low [[[ord::get_db_tech] findLayer $low] getRoutingLevel]
  set high [[[ord::get_db_tech] findLayer $high] getRoutingLevel]

  # pins of other nets on the clock layers, in squares of 2 um
  set square [ord::microns_to_dbu 2.0]
  set pins {}
  set shapes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} continue
      foreach geometry [$term getGeometries] {
        lassign $geometry layer box
        lappend shapes [list [$term getNet] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$port getNet] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape pin_net layer left bottom right top
    if {[$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
    for {set x [expr {$left / $square}]} {$x <= $right / $square} {incr x} {
      for {set y [expr {$bottom / $square}]} {$y <= $top / $square} {incr y} {
        dict lappend pins "[$layer getName] $x $y" $shape
      }
    }
  }

  set obstructions {}
  set skipped 0
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    foreach rect [wire_rects $net $low $high] {
      lassign $rect layer left bottom right top
      set gap [$layer getSpacing]
      set reach [expr {[[$rule getLayerRule $layer] getSpacing] - $gap}]
      if {$reach <= 0} continue
      set keepout [list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] \
        [expr {$top + $reach}]]
      lassign $keepout left bottom right top
      set clear 1
      for {set x [expr {($left - $gap) / $square}]} {$clear && $x <= ($right + $gap) / $square} {incr x} {
        for {set y [expr {($bottom - $gap) / $square}]} {$clear && $y <= ($top + $gap) / $square} {incr y} {
          if {![dict exists $pins "[$layer getName] $x $y"]} continue
          foreach pin [dict get $pins "[$layer getName] $x $y"] {
            lassign $pin pin_net -> pin_left pin_bottom pin_right pin_top
            if {$pin_net ne $net && $left < $pin_right + $gap && $pin_left - $gap < $right &&
                $bottom < $pin_top + $gap && $pin_bottom - $gap < $top} {
              set clear 0
            }
          }
        }
      }
      if {!$clear} {
        incr skipped
        continue
      }
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$keepout]
    }
  }
  puts "clock keep-outs: [llength $obstructions] on [llength $nets] nets, $skipped left out over pins"
  return $obstructions
}
