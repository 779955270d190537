# inputs
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$flow_dir/reports/cell_share.rpt"}]
file delete -force $report_file
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL cell share: no readable database in ODB"
  exit 1
}
set odb_file $::env(ODB)
set slvt_limit 28.0

read_db $odb_file
set block [ord::get_db_block]
set units_per_square_micron [expr {double([$block getDefUnits]) ** 2}]

# cells by threshold voltage
# Decaps are CORE SPACER in the ASAP7 library, like the fill cells, and the names are matched as well in case a
# library gives them plain CORE.
set counts {L 0 R 0 SL 0}
set fill 0
set taps 0
set unknown {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units_per_square_micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[regexp {_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# report
set lines {}
set failures 0
lappend lines "Cell share for $odb_file" ""
lappend lines "Fill and decap cells ($fill) and tap cells ($taps) are not counted in the share."
lappend lines ""
lappend lines [format "%-5s %-6s %8s %7s" Vt suffix cells share]
foreach {vt suffix} {LVT L RVT R SLVT SL} {
  set count [dict get $counts $suffix]
  lappend lines [format "%-5s %-6s %8d %6.1f%%" $vt _$suffix $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
lappend lines [format "%-5s %-6s %8d" all "" $total]
lappend lines ""

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units_per_square_micron}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area > 0} {
  lappend lines [format "Utilization is %.1f%%, %.0f um2 of standard cells (taps included) over %.0f um2 of core" \
    [expr {100 * $cell_area / $free_area}] $cell_area $core_area]
  lappend lines [format "less %.0f um2 of macros." $macro_area]
} else {
  lappend lines "FAIL utilization: the macros fill the core area"
  incr failures
}
lappend lines ""

if {[llength $unknown]} {
  lappend lines "FAIL SLVT share: cannot count [llength $unknown] cells of unknown Vt, for example [lindex $unknown 0]"
  incr failures
} elseif {!$total} {
  lappend lines "FAIL SLVT share: cannot count, no standard cells"
  incr failures
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set ok [expr {$share <= $slvt_limit}]
  lappend lines [format "%s SLVT share: %.1f%%, limit %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] $share $slvt_limit]
  if {!$ok} {
    incr failures
  }
}

puts [join $lines \n]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
if {$failures} {
  exit 1
}
