file mkdir $flow_dir/reports
utl::teeFileBegin $flow_dir/reports/$stage.rpt

# setup at the slow corner, hold at every loaded corner
report_wns -digits 1
report_tns -digits 1
foreach corner $corners {
  puts "worst slack by group at the $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 3 -digits 1
  report_clock_skew -digits 1
  report_clock_min_period
}

# area and utilization
# The second figure counts standard cells against the core area that the macros and their halos leave free.
report_design_area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + ([ord::dbu_to_microns [$box getDX]] + 4) * ([ord::dbu_to_microns [$box getDY]] + 4)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "standard cells: %d instances, %.0f um2, %.1f%% of the free core area" \
  $cell_count $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]

utl::teeFileEnd
