# clock nets above the leaves
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# A net's wire as a list of operations. The decoder's patch rectangle comes back through reference arguments that Tcl
# cannot pass, so the patches are read from the wire's own operands (opcode 14, four operands), in the same order.
proc wire_ops {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $::odb::dbWireDecoder_PATH {lappend ops [list path [$decoder getLayer]]} \
      $::odb::dbWireDecoder_JUNCTION {lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer]]} \
      $::odb::dbWireDecoder_SHORT {lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]} \
      $::odb::dbWireDecoder_VWIRE {lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]} \
      $::odb::dbWireDecoder_POINT {lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]} \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
      } \
      $::odb::dbWireDecoder_VIA {lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]} \
      $::odb::dbWireDecoder_TECH_VIA {lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]} \
      $::odb::dbWireDecoder_RECT {
        set patches [lassign $patches patch]
        lappend ops [list patch {*}$patch]
      } \
      $::odb::dbWireDecoder_ITERM {lappend ops [list iterm [$decoder getITerm]]} \
      $::odb::dbWireDecoder_BTERM {lappend ops [list bterm [$decoder getBTerm]]} \
      $::odb::dbWireDecoder_RULE {lappend ops [list rule [$decoder getRule]]} \
      default {error "[$net getName]: wire operation $op"}
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $patches]} {
    error "[$net getName]: [llength $patches] patches not decoded"
  }
  return $ops
}

# The router rips up a net only while its wire is ROUTED. The same wire is written again with every path FIXED.
proc fix_wire {net} {
  set ops [wire_ops $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [$net getWire]
  set junctions {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set op [lindex $ops $index]
    set rule {}
    if {[lindex $op 0] in {path junction short vwire} && [lindex $ops [expr {$index + 1}] 0] eq "rule"} {
      set rule [lindex $ops [incr index] 1]
    }
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path {$encoder newPath [lindex $args 0] FIXED {*}$rule}
      junction {$encoder newPath [dict get $junctions [lindex $args 0]] FIXED {*}$rule}
      short {$encoder newPathShort [dict get $junctions [lindex $args 0]] [lindex $args 1] FIXED {*}$rule}
      vwire {$encoder newPathVirtualWire [dict get $junctions [lindex $args 0]] [lindex $args 1] FIXED {*}$rule}
      point {dict set junctions [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]]}
      via {dict set junctions [lindex $args 0] [$encoder addVia [lindex $args 1]]}
      tech_via {dict set junctions [lindex $args 0] [$encoder addTechVia [lindex $args 1]]}
      patch {$encoder addRect {*}$args}
      iterm {$encoder addITerm [lindex $args 0]}
      bterm {$encoder addBTerm [lindex $args 0]}
      rule {error "[$net getName]: rule without a path"}
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

proc pin_boxes {net} {
  set boxes [lmap term [$net getITerms] {$term getBBox}]
  foreach port [$net getBTerms] {
    lappend boxes [$port getBBox]
  }
  lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

proc near_pin {x y boxes reach} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top) <= $reach} {
      return 1
    }
  }
  return 0
}

# runs on M2 and M3 longer than 2 um, or farther than 2 um from the net's own pins
proc away_runs {net} {
  set reach [ord::microns_to_dbu 2.0]
  set boxes [pin_boxes $net]
  set runs {}
  set layer ""
  set last {}
  foreach op [wire_ops $net] {
    switch -- [lindex $op 0] {
      path {
        set layer [[lindex $op 1] getName]
        set last {}
      }
      junction - short - vwire {
        set layer [[lindex $op 2] getName]
        set last {}
      }
      via - tech_via {
        set via [lindex $op 2]
        set layer [[expr {$layer eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}] getName]
      }
      point {
        set point [lrange $op 2 3]
        if {$layer in {M2 M3} && [llength $last] && $point ne $last} {
          lassign $last x1 y1
          lassign $point x2 y2
          set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          if {$length > $reach || ![near_pin $x1 $y1 $boxes $reach] || ![near_pin $x2 $y2 $boxes $reach]} {
            lappend runs $length
          }
        }
        set last $point
      }
    }
  }
  return $runs
}

# M2 and M3 closed by obstructions outside windows around the pins of the given nets, band by band between the
# window edges
proc close_lower_layers {nets reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set windows {}
  foreach net $nets {
    foreach box [pin_boxes $net] {
      lassign $box left bottom right top
      lappend windows [list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] \
        [expr {$top + $reach}]]
    }
  }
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
  puts "lower layers closed: [llength $windows] pin windows, [llength $obstructions] obstructions"
  return $obstructions
}

# Every other signal net is made special, which the router leaves alone, and its guides are held aside.
proc hold_signal_nets {keep} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $keep} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend held $net $guides
    $net clearGuides
    $net setSpecial
  }
  puts "held nets: [expr {[llength $held] / 2}]"
  return $held
}

# A new guide goes to the head of its net's list, so the guides are made again from the last to keep their order.
proc release_signal_nets {held} {
  foreach {net guides} $held {
    $net clearSpecial
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer left bottom right top congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $left $bottom $right $top] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
}
