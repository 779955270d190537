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

# clock gates
# The tree builder balances the registers behind a clock gate coarsely: those of one tap-table word came 30 ps after
# the rest (run 20) and those of one row-reader bank 35 ps (run 25). The gates are moved on the tree once it is built.
set db [ord::get_db]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}

# register tree, LVT buffers
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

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

# transpose macros: a BUFx8 beside each clock pin, in the channel that the pins face
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set halo [ord::microns_to_dbu 2.2]
set strip_macros {}
set transpose_taps {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend strip_macros $inst
    continue
  }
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
  lappend transpose_taps [list $inst $buffer]
}

# strip macros on a tree of their own
# The eight strip macro pins lie at the top of the north band, where no branch of the register tree passes. A BUFx12
# trunk below the middle of the band drives a BUFx12 below each half, and each of those drives a BUFx12 in the channel
# of two bank pairs, level with the pins, which clocks both macros of the pair. A single trunk driving a BUFx8 at each
# pin spread the macros over 56 ps (run 20), and a third level of buffers put them 18 ps after the median register,
# which took 2,200 more hold buffers at their inputs (run 25).
# The pair buffers sit level with the pins because the router keeps a net that ends on sinks to the signal layers.
# From mid-height the climb to the pins went on M3 for three pairs and on M5 for the fourth, which came 20 ps early
# (run 28). The climb is now on nets that are routed on the clock layers. A trunk that reached all four pair buffers
# at that height was long enough for the clock-net repair to buffer its west side, which put those pairs 50 ps late.
set strip_y Inf
set pair_x {}
set pair_y {}
set pair_pins {}
foreach inst $strip_macros {
  set box [$inst getBBox]
  set strip_y [expr {min($strip_y, [$box yMin])}]
  regexp $strip_bank_pattern [plain_name $inst] -> bank
  dict lappend pair_x $bank [lindex [[$inst findITerm clk] getAvgXY] 1]
  dict set pair_y $bank [expr {[lindex [[$inst findITerm clk] getAvgXY] 2] - [ord::microns_to_dbu 2.0]}]
  dict lappend pair_pins $bank [$inst findITerm clk]
}
if {[lsort [dict keys $pair_pins]] ne {0 1 2 3} || [lsort -unique [lmap {bank pins} $pair_pins {llength $pins}]] ne 2} {
  error "cts: the strip macros do not form four bank pairs"
}
set trunk_y [expr {$strip_y - [ord::microns_to_dbu 3.0]}]
set strip_master [$db findMaster BUFx12_ASAP7_75t_L]

proc place_clock_buffer {name master x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

set channel_x {}
foreach bank {0 1 2 3} {
  lassign [dict get $pair_x $bank] first second
  dict set channel_x $bank [expr {($first + $second) / 2.0}]
  set pair_buffer [place_clock_buffer strip_macro_clock_pair$bank $strip_master [dict get $channel_x $bank] \
    [dict get $pair_y $bank]]
  foreach pin [dict get $pair_pins $bank] {
    $pin connect [[$pair_buffer findITerm Y] getNet]
  }
  dict set pair_buffers $bank $pair_buffer
}
set channels [dict values $channel_x]
set trunk_x [expr {round(([tcl::mathfunc::min {*}$channels] + [tcl::mathfunc::max {*}$channels]) / 2.0)}]
set trunk [place_clock_buffer strip_macro_clock_trunk $strip_master $trunk_x $trunk_y]
set banks [lmap entry [lsort -real -index 1 [lmap {bank x} $channel_x {list $bank $x}]] {lindex $entry 0}]
foreach side {west east} pair [list [lrange $banks 0 1] [lrange $banks 2 3]] {
  set branch_x [expr {([dict get $channel_x [lindex $pair 0]] + [dict get $channel_x [lindex $pair 1]]) / 2.0}]
  set branch [place_clock_buffer strip_macro_clock_$side $strip_master $branch_x $trunk_y]
  [$branch findITerm A] connect [[$trunk findITerm Y] getNet]
  foreach bank $pair {
    [[dict get $pair_buffers $bank] findITerm A] connect [[$branch findITerm Y] getNet]
  }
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

proc latest_macro {macros} {
  set latest 0
  foreach inst $macros {
    set latest [expr {max($latest, [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise])}]
  }
  return $latest
}

# The trunk is fed from the clock port through a chain of BUFx4, as many as bring the latest strip macro closest to 10
# ps before the median register. The first buffer of the chain sits at the port, so that the port drives one short
# stub beside the root of the register tree. Fed from the root net of the register tree the macros came 10 ps after the median,
# and their inputs, which need about 50 ps of hold, took 2,200 more hold buffers (run 25). Fed from the port alone
# they came 71 ps before it, which is more than the skew target allows.
set aim [expr {$target - 10}]
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set clock_port [$block findBTerm clk_core]
set chain_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]
[$trunk findITerm A] connect $chain_net
estimate_parasitics -placement
set latest [latest_macro $strip_macros]
set step Inf
set stages 0
while {$stages < 12 && ($stages == 0 ? $latest < $aim - 5 : abs($latest + $step - $aim) < abs($latest - $aim))} {
  incr stages
  if {$stages == 1} {
    set chain_buffer [place_clock_buffer strip_macro_clock_delay$stages $chain_master $port_x $port_y]
  } else {
    set chain_x [expr {$trunk_x + [$strip_master getWidth] / 2}]
    set chain_buffer [place_clock_buffer strip_macro_clock_delay$stages $chain_master $chain_x $trunk_y]
  }
  [$trunk findITerm A] disconnect
  [$chain_buffer findITerm A] connect $chain_net
  set chain_net [[$chain_buffer findITerm Y] getNet]
  [$trunk findITerm A] connect $chain_net
  estimate_parasitics -placement
  set previous $latest
  set latest [latest_macro $strip_macros]
  set step [expr {$latest - $previous}]
}
puts [format "cts: strip macro trunk fed from clk_core through %d BUFx4, latest strip macro at %.1f ps" $stages $latest]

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

# clock gates on the tree
# A gate whose registers come more than 5 ps from the median on average is hung on the clock net, driven by a buffer
# of the register tree within 30 um of the gate, that brings them closest to the median. The delay from the gate's
# clock pin to its registers is taken as fixed while the net is chosen, so a net takes one moved gate at most, and a
# move that leaves the registers further from the median is undone.
proc gated_arrival {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set sum 0.0
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential]} {
        set sum [expr {$sum + [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] arrival_max_rise]}]
        incr count
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  if {!$count} {
    error "cts: [plain_name $gate] clocks no register"
  }
  expr {$sum / $count}
}
estimate_parasitics -placement
set tree_drivers {}
foreach net [$block getNets] {
  if {![regexp {^(clknet|delaynet)_.*clk_core} [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  lappend tree_drivers [list $net $x $y [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]]
}
set reach [ord::microns_to_dbu 30.0]
set moved {}
set taken {}
foreach gate $clock_gates {
  set clock_pin [$gate findITerm CLK]
  set registers [gated_arrival $gate]
  if {abs($registers - $target) <= 5} continue
  set delay [expr {$registers - [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_arrival $registers
  foreach entry $tree_drivers {
    lassign $entry net x y arrival
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
    if {[dict exists $taken $net]} continue
    set predicted [expr {$arrival + $delay}]
    if {abs($predicted - $target) < abs($best_arrival - $target) - 5} {
      set best $net
      set best_arrival $predicted
    }
  }
  if {$best ne ""} {
    dict set taken $best 1
    lappend moved $gate [$clock_pin getNet] $registers
    $clock_pin disconnect
    $clock_pin connect $best
  }
}

# moves checked
estimate_parasitics -placement
set undone 0
foreach {gate net before} $moved {
  set after [gated_arrival $gate]
  set clock_pin [$gate findITerm CLK]
  if {abs($after - $target) < abs($before - $target)} {
    puts [format "cts: %s fed from %s, its registers on average from %.1f to %.1f ps" [plain_name $gate] \
      [[$clock_pin getNet] getName] $before $after]
  } else {
    $clock_pin disconnect
    $clock_pin connect $net
    incr undone
    puts [format "cts: %s left on %s at %.1f ps (%.1f ps when moved)" [plain_name $gate] [$net getName] $before $after]
  }
}
if {$undone} {
  estimate_parasitics -placement
}

apply_clock_rule
write_db $flow_dir/4_1_tree.odb
