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
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# register tree, LVT buffers
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# macros onto the register tree
# Each macro clock pin gets a BUFx8 of its own beside the pin, fed from the net one level above the leaf nearest to
# the pin. A leaf net would reach a macro pin over up to 60 um of channel and make the macros the latest sinks, so
# the extra wire and buffer are paid for by starting a level earlier.
proc leaf_nets {root} {
  set leaves {}
  foreach load [$root getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    set sinks 0
    foreach next_load [$next getITerms] {
      if {[$next_load isInputSignal] && ![string match BUF* [[[$next_load getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $next $inst]
    }
    lappend leaves {*}[leaf_nets $next]
  }
  return $leaves
}

set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_width [$macro_buffer getWidth]
set halo [ord::microns_to_dbu 2.2]
foreach entry $macro_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance Inf
  foreach leaf [leaf_nets $root] {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] for [plain_name $inst]"
  }
  set source [[$best findITerm A] getNet]

  # the buffer stands in the channel that the pins face
  regsub -all {[^A-Za-z0-9]+} [plain_name $inst] _ name
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + $halo}]
  } else {
    set x [expr {[$macro_box xMin] - $halo - $buffer_width}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s from %s through %s, leaf driver %.1f um from the pin" [plain_name $inst] [$source getName] \
    [$buffer getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

# timing with the built tree
# The constraints are read again so that the port budgets take their reference pins.
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# setup and hold repair
# The hold margin covers the difference between the placement estimate and the extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

write_db $flow_dir/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source flow/report.tcl
