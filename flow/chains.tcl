# scan flops by clock
set fabric_cells {}
foreach cell [all_registers -clock [get_clocks clk_fabric] -cells] {
  dict set fabric_cells [sta::sta_to_db_inst $cell] 1
}
set core_cells {}
foreach cell [all_registers -clock [get_clocks clk_core] -cells] {
  dict set core_cells [sta::sta_to_db_inst $cell] 1
}
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $fabric_cells $inst]} {
    lappend fabric_flops $flop
  } elseif {[dict exists $core_cells $inst]} {
    lappend core_flops $flop
  } else {
    error "chains: [plain_name $inst] is clocked by neither clock"
  }
}

# A chain runs north through the west half of its flops and back south through the east half, so that both of its
# ends lie near the scan pins on the south edge.
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  concat \
    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
}

# A chain that ended on the first stage of a synchronizer would leave scan_out behind a crossing, so such a flop is
# moved away from the end.
proc first_stage {inst other_cells} {
  foreach start [get_fanin -to [get_pins "[$inst getName]/D"] -startpoints_only -only_cells -flat] {
    if {[dict exists $other_cells [sta::sta_to_db_inst $start]]} {
      return 1
    }
  }
  return 0
}

# chain members
# Chain 0 holds the clk_fabric flops. The clk_core flops are cut by x into 15 strips of equal count.
set chains [list [chain_order $fabric_flops]]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 1} {$chain < 16} {incr chain} {
  set first [expr {($chain - 1) * $count / 15}]
  set last [expr {$chain * $count / 15 - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}

# stitching
set chain_list [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set members [lmap flop [lindex $chains $chain] {lindex $flop 0}]
  set other_cells [expr {$chain == 0 ? $core_cells : $fabric_cells}]
  set tail [expr {[llength $members] - 1}]
  while {[first_stage [lindex $members end] $other_cells]} {
    incr tail -1
    set last [lindex $members end]
    lset members end [lindex $members $tail]
    lset members $tail $last
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  foreach inst $members {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the tie cell that held scan_out low goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_list "chain $chain [expr {$chain == 0 ? "clk_fabric" : "clk_core"}] [llength $members]"
  foreach inst $members {
    puts $chain_list [plain_name $inst]
  }
  puts "chains: chain $chain has [llength $members] flops"
}
close $chain_list
