set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/3_place.odb
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_wire_models

# macro clock pins
# The tree builder would give the ten macros a tree of their own, clocked well before the registers, so their clock
# pins are taken off the clock nets here and joined to the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  [$inst findITerm clk] disconnect
}

# register tree, LVT buffers
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# timing with the built tree
# The constraints are read again so that the port budgets take their reference pins.
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
estimate_parasitics -placement

proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

set register_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set target [median $register_arrivals]
puts [format "cts: median clk_core arrival at the registers %.1f ps" $target]

# a BUFx8 beside each macro clock pin, in the channel that the pins face
set db [ord::get_db]
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set halo [ord::microns_to_dbu 2.2]
set strip_taps {}
set transpose_taps {}
foreach inst $macros {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  regsub -all {[^A-Za-z0-9]+} [plain_name $inst] _ name
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + $halo}]
  } else {
    set x [expr {[$macro_box xMin] - $halo - [$macro_buffer getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $pin connect $net
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend strip_taps [list $inst $buffer]
  } else {
    lappend transpose_taps [list $inst $buffer]
  }
}

# strip macros on a trunk of their own
# The eight strip macro pins lie mid-height along the north band, where no branch of the register tree passes. A
# BUFx12 at the middle of the band's lower edge drives their buffers. It is fed from the level of the register tree
# whose nearest net brings the latest strip macro closest to the median register without passing it by more than 10
# ps, which in practice is the net of the first tree buffer.
set strip_y Inf
set strip_x {}
foreach tap $strip_taps {
  lassign $tap inst buffer
  set strip_y [expr {min($strip_y, [[$inst getBBox] yMin])}]
  lappend strip_x [lindex [[$inst findITerm clk] getAvgXY] 1]
}
set trunk_x [expr {round(([tcl::mathfunc::min {*}$strip_x] + [tcl::mathfunc::max {*}$strip_x]) / 2.0)}]
set trunk_y [expr {$strip_y - [ord::microns_to_dbu 3.0]}]
set trunk [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] strip_macro_clock_trunk]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block strip_macro_clock]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
foreach tap $strip_taps {
  [[lindex $tap 1] findITerm A] connect $trunk_net
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc driver_distance {net x y} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return Inf
  }
  set box [$driver getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

proc latest_macro {taps} {
  set latest 0
  foreach tap $taps {
    set latest [expr {max($latest, [get_property [get_pins "[[lindex $tap 0] getName]/clk"] arrival_max_rise])}]
  }
  return $latest
}

set nearest {}
foreach net [$block getNets] {
  if {![regexp {^clknet_(\d+)_.*clk_core_regs$} [$net getName] -> level]} continue
  set distance [driver_distance $net $trunk_x $trunk_y]
  if {![dict exists $nearest $level] || $distance < [lindex [dict get $nearest $level] 1]} {
    dict set nearest $level [list $net $distance]
  }
}
set choice ""
dict for {level entry} $nearest {
  set net [lindex $entry 0]
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $net
  estimate_parasitics -placement
  set latest [latest_macro $strip_taps]
  puts [format "cts: strip macro trunk from %s, latest strip macro at %.1f ps" [$net getName] $latest]
  if {$latest <= $target + 10 && ($choice eq "" || $latest > [lindex $choice 1])} {
    set choice [list $net $latest]
  }
}
if {$choice eq ""} {
  error "cts: no level of the register tree brings the strip macros within 10 ps of the median register"
}
[$trunk findITerm A] disconnect
[$trunk findITerm A] connect [lindex $choice 0]
puts [format "cts: strip macro trunk fed from %s" [[lindex $choice 0] getName]]

# transpose macros
# The transpose macros sit among the registers of the south-east corner, so each buffer is fed from the net one
# level above the leaf whose driver is nearest to the pin.
foreach tap $transpose_taps {
  lassign $tap inst buffer
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance Inf
  foreach net [$block getNets] {
    if {![string match clknet_*_leaf_clk_core_regs [$net getName]]} continue
    set distance [driver_distance $net $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set source [[[net_driver $best] findITerm A] getNet]
  [$buffer findITerm A] connect $source
  puts [format "cts: %s fed from %s" [plain_name $inst] [$source getName]]
}
global_connect
estimate_parasitics -placement

repair_clock_nets
detailed_placement

# setup and hold repair
# The hold margin covers the difference between the placement estimate and the extracted wires.
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

write_db $flow_dir/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source flow/report.tcl
