# inputs
# SIDE=block writes the routed block's figures to FIGURES. SIDE=model times the model in LIB, compares it with
# them and writes every figure to REPORT.
foreach {name value} {FLOW_DIR build/flow SYNTH_DIR build/synth} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
foreach name {SIDE CORNER FIGURES} {
  if {![info exists ::env($name)]} {
    puts "FAIL liberty check: $name is not set"
    exit 1
  }
}
set side $::env(SIDE)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)
if {$side ni {block model} || $corner ni {slow fast}} {
  puts "FAIL liberty check: SIDE must be block or model, and CORNER slow or fast"
  exit 1
}

# port groups and the clock that each is timed against
proc port_group {name} {
  switch -regexp -- $name {
    {^clk_(core|fabric)$} { return [list clock $name] }
    {^evt_} { return {evt clk_core} }
    {^pix_} { return {pix clk_core} }
    {^(ahb_|rst_fabric_n$)} { return {ahb clk_fabric} }
    {^scan_(in|out)\[0\]$} { return {scan clk_fabric} }
    {^scan_} { return {scan clk_core} }
    {^rst_core_n$} { return {reset clk_core} }
  }
  error "port $name is in no group"
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# The worst path of each port against its own clock, and the earliest and latest clock arrival at the registers.
# A port with no such path gets no figure, so an arc that one side has and the other lacks shows as missing.
proc port_figures {internal} {
  set figures {}
  foreach port [lsort -dictionary [lmap pin [all_inputs] {get_full_name $pin}]] {
    if {[lindex [port_group $port] 0] eq "clock"} continue
    set clock [get_clocks [lindex [port_group $port] 1]]
    foreach {figure delay} {setup max hold min} {
      set ends [find_timing_paths -from [get_ports $port] -to $clock -path_delay $delay]
      if {[llength $ends]} {
        dict set figures $port $figure [ps [[lindex $ends 0] slack]]
      }
    }
  }
  foreach port [lsort -dictionary [lmap pin [all_outputs] {get_full_name $pin}]] {
    set clock [get_clocks [lindex [port_group $port] 1]]
    foreach {figure delay} {late max early min} {
      set ends [find_timing_paths -from $clock -to [get_ports $port] -path_delay $delay]
      if {[llength $ends]} {
        dict set figures $port $figure [ps [[lindex $ends 0] data_arrival_time]]
      }
    }
  }

  # OpenSTA gives the model's insertion delay only in this report, so its rising-edge latency line is parsed.
  foreach clock {clk_core clk_fabric} {
    sta::redirect_string_begin
    if {$internal} {
      report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 2
    } else {
      report_clock_latency -clock [get_clocks $clock] -digits 2
    }
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> early late]} {
      puts "FAIL liberty check: no rising latency of $clock in\n$text"
      exit 1
    }
    dict set figures $clock early $early
    dict set figures $clock late $late
  }
  return $figures
}

# Every STA warning while the constraints are read is an error, as in the flow.
proc read_strict {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    puts "FAIL liberty check: constraints: $message"
    exit 1
  }
}

if {$side eq "block"} {
  # routed block
  set corners $corner
  source flow/setup.tcl
  source flow/slvt.tcl
  set_thread_count 4
  foreach file [list $flow_dir/6_final.odb $flow_dir/6_final.spef] {
    if {![file readable $file]} {
      puts "FAIL liberty check: cannot read $file"
      exit 1
    }
  }
  read_db $flow_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints constraints/verden_sra.func.sdc
  read_spef -corner $corner $flow_dir/6_final.spef

  # write_timing_model sets the derates aside, and the top applies its own to the block, so both sides are timed
  # without them.
  unset_timing_derate
  worst_slack -max
  worst_slack -min

  # The port budgets count from the clock arrival at a reference register, early for min paths and late for max.
  # The model's top takes the same arrivals as the latency of a virtual clock.
  set channel [open $figures_file w]
  foreach clock {clk_core clk_fabric} {
    set references [array names ::clock_arrival::chosen $clock,*]
    if {[llength $references] != 1} {
      puts "FAIL liberty check: no single reference register for $clock"
      exit 1
    }
    set vertex [lindex [$::clock_arrival::chosen([lindex $references 0]) vertices] 0]
    foreach bound {min max} {
      set arrivals {}
      set paths [$vertex path_iterator rise $bound]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
          lappend arrivals [$path arrival]
        }
      }
      $paths finish
      if {![llength $arrivals]} {
        puts "FAIL liberty check: no $bound arrival of $clock at [lindex $references 0]"
        exit 1
      }
      puts $channel "reference $clock $bound [ps [tcl::mathfunc::$bound {*}$arrivals]]"
    }
  }
  dict for {port values} [port_figures 0] {
    dict for {figure value} $values {
      puts $channel "port $port $figure $value"
    }
  }
  close $channel
  puts "block figures of the $corner corner written to $figures_file"
  exit 0
}

# model in a top of its own
if {![info exists ::env(LIB)] || ![file readable $::env(LIB)] || ![file readable $figures_file] ||
    ![info exists ::env(REPORT)]} {
  puts "FAIL liberty check: no readable model in LIB, block figures in $figures_file or REPORT file name"
  exit 1
}
suppress_msg 1212
set folder [dict get {slow lib fast lib_fast} $corner]
set libraries [lsort [glob -nocomplain $::env(SYNTH_DIR)/$folder/*.lib]]
if {[llength $libraries] != 5} {
  puts "FAIL liberty check: expected the five cell libraries of the $corner corner in $::env(SYNTH_DIR)/$folder"
  exit 1
}
foreach lib $libraries {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_liberty $::env(LIB)
read_verilog scripts/liberty_top.v
link_design verden_sra_top

set reference {}
set block {}
set channel [open $figures_file r]
while {[gets $channel line] >= 0} {
  switch -regexp -matchvar fields -- $line {
    {^reference (clk_core|clk_fabric) (min|max) (-?[0-9.]+)$} {
      dict set reference [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    {^port (\S+) (setup|hold|late|early) (-?[0-9.]+)$} {
      dict set block [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    default {
      puts "FAIL liberty check: unparsed line in $figures_file: $line"
      exit 1
    }
  }
}
close $channel
if {[dict size $reference] != 2} {
  puts "FAIL liberty check: $figures_file lacks the reference arrivals"
  exit 1
}

# The budgets count from a register inside the block, which the top cannot name. Each clock gets a virtual twin
# that carries that register's arrival as its source latency, and the port delays are set against the twin.
trace add execution source leave {apply {{command code result operation} {
  if {[string match */signoff/sdc.tcl [lindex $command end]]} {
    proc ::at_mean_arrival {clock} {
      set twin ${clock}_reference
      if {[get_clocks -quiet $twin] eq ""} {
        create_clock -name $twin -period [get_property [get_clocks $clock] period]
        set_clock_latency -source -early [dict get $::reference $clock min] [get_clocks $twin]
        set_clock_latency -source -late [dict get $::reference $clock max] [get_clocks $twin]
      }
      return [list -clock $twin]
    }
  }
}}}
set ::clock_tree_built 1
read_strict constraints/verden_sra.func.sdc
unset_timing_derate
set model [port_figures 1]

# tolerance: 2% of the clk_core period, the bar that the run record puts on a slack between runs
set tolerance [expr {0.02 * [get_property [get_clocks clk_core] period]}]

# rst_core_n is bounded by a set_max_delay that ignores clock latency. The model turns it into a setup check that
# subtracts the internal clock latency, which the bound does not allow, so its figure is shown but not judged.
set unjudged {reset}

# comparison
set names {setup "input setup slack" hold "input hold slack" late "latest after edge" early "earliest after edge"}
set largest 0.0
set largest_at ""
set missing {}
set rows {}
set report [open $::env(REPORT) w]
puts $report [format "%-18s %-20s %9s %9s %9s" port figure block model difference]
foreach port [lsort -dictionary -unique [concat [dict keys $block] [dict keys $model]]] {
  set group [join [port_group $port] ", "]
  foreach figure {setup hold late early} {
    set here [expr {[dict exists $block $port $figure] ? [dict get $block $port $figure] : "none"}]
    set there [expr {[dict exists $model $port $figure] ? [dict get $model $port $figure] : "none"}]
    if {$here eq "none" && $there eq "none"} continue
    if {$here eq "none" || $there eq "none"} {
      lappend missing "$port, [dict get $names $figure]: block $here, model $there"
      puts $report [format "%-18s %-20s %9s %9s" $port [dict get $names $figure] $here $there]
      continue
    }
    set difference [expr {$there - $here}]
    puts $report [format "%-18s %-20s %9.2f %9.2f %9.2f" $port [dict get $names $figure] $here $there $difference]
    set key [list $group $figure]
    set pick [expr {$figure eq "late" ? "max" : "min"}]
    if {![dict exists $rows $key]} {
      dict set rows $key [list $here $there $difference $port 1]
      continue
    }
    lassign [dict get $rows $key] worst_block worst_model row_difference row_port count
    if {abs($difference) > abs($row_difference)} {
      set row_difference $difference
      set row_port $port
    }
    dict set rows $key [list [tcl::mathfunc::$pick $worst_block $here] [tcl::mathfunc::$pick $worst_model $there] \
      $row_difference $row_port [incr count]]
  }
}
close $report

puts ""
puts "Liberty model [file tail $::env(LIB)] against the routed block, $corner corner, without derates, in ps"
puts "Slack is the group's worst, and times after the clock edge its latest or earliest. The difference is model"
puts "minus block, the largest of any port in the group."
puts ""
puts [format "%-18s %-20s %5s %9s %9s %10s  %s" group figure ports block model difference "at port"]
foreach key [lsort -index 0 [dict keys $rows]] {
  lassign $key group figure
  lassign [dict get $rows $key] worst_block worst_model difference port count
  set judged [expr {[lindex [split $group ,] 0] ni $unjudged}]
  puts [format "%-18s %-20s %5d %9.2f %9.2f %10.2f  %s%s" $group [dict get $names $figure] $count $worst_block \
    $worst_model $difference $port [expr {$judged ? "" : " (not judged)"}]]
  if {$judged && abs($difference) > abs($largest)} {
    set largest $difference
    set largest_at "$port, [dict get $names $figure]"
  }
}
puts ""
foreach line $missing {
  puts "missing on one side: $line"
}
if {![dict size $rows]} {
  puts "FAIL liberty check $corner: no figure compared"
  exit 1
}
set verdict [expr {abs($largest) <= $tolerance && ![llength $missing] ? "PASS" : "FAIL"}]
puts [format "%s liberty check %s: largest difference %.2f ps at %s, tolerance %.2f ps, %d figures missing" \
  $verdict $corner $largest $largest_at $tolerance [llength $missing]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
