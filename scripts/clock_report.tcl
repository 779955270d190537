# inputs
# The flow folders default as in the Makefile, for runs outside make. The old report is removed first, so that a run
# that stops early leaves no passing report behind.
foreach {name value} {FLOW_DIR build/flow SYNTH_DIR build/synth} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$::env(FLOW_DIR)/reports/clock.rpt"}]
file delete -force $report_file
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL clock report: no readable database in ODB"
  exit 1
}
set odb_file $::env(ODB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef_file ne "" && ![file readable $spef_file]} {
  puts "FAIL clock report: cannot read SPEF $spef_file"
  exit 1
}

# limits in ps
set insertion_limit 350
set skew_limit 80
set spread_limits {clk_core 45 clk_fabric 125}

# design and constraints
set corners {slow fast}
source flow/setup.tcl
source flow/slvt.tcl
set_thread_count 4
read_db $odb_file
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set_wire_models
if {$spef_file eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement (estimate_parasitics -placement), as no SPEF was given"
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "read from $spef_file"
}

# The edge that clocks the sink, or "gate" where the pin passes the clock on (clock gates, dividers).
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active gate
      break
    }
    if {[$edge role] ne "combinational"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# The latest arrival of each clock at the pin by corner, counted from the clock edge at its port.
# OpenSTA gives the corner and clock of a path only in its tag, so the tag is parsed. A sink that yields no arrival
# fails the report, so a change in the tag format cannot pass unnoticed.
proc late_arrivals {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> corner clock mark kind]} continue
    if {$kind ne "prop"} {
      error "$clock is ideal at [get_full_name $pin]"
    }
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set lines [list "Clock report for $odb_file, written by scripts/clock_report.tcl" "" "Parasitics are $parasitics."]
set failures 0
proc line {text} {
  lappend ::lines $text
}

proc check {name ok figure} {
  line "[expr {$ok ? "PASS" : "FAIL"}] $name: $figure"
  if {!$ok} {
    incr ::failures
  }
}

# Every figure below is computed inside the catch, so a figure that cannot be computed fails the report.
set failed [catch {
  foreach clock {clk_core clk_fabric} {
    set found [sta::find_clock $clock]
    if {$found eq "NULL"} {
      error "no clock $clock in the constraints"
    }
    if {![$found is_propagated]} {
      error "$clock is not propagated"
    }
  }
  sta::find_timing

  # sinks
  # all_registers leaves out integrated clock gates, whose CLK is no sink. The registers behind them are sinks.
  set sinks {}
  set owners {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set edge [active_edge $pin]
    if {$edge eq "gate"} continue
    if {$edge eq ""} {
      error "no clock-to-output arc at $name"
    }
    set arrivals [late_arrivals $pin $edge]
    if {![dict size $arrivals]} {
      lappend unclocked $name
      continue
    }
    dict for {clock times} $arrivals {
      dict set sinks $clock $name $times
      dict set owners $clock [get_full_name [$pin instance]] $name
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins reached by no clock, for example [lindex $unclocked 0]"
  }

  # insertion delay and skew
  line "Arrivals are the late arrivals of the propagated clocks, with the late derate of the constraints, at the"
  line "active edge of every register and macro clock pin, in ps from the clock port. Clock gates are not sinks, but"
  line "the registers they drive are."
  line ""
  line [format "%-11s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
  set extremes {}
  foreach clock {clk_core clk_fabric} {
    if {![dict exists $sinks $clock]} {
      error "$clock reaches no register or macro"
    }
    foreach corner $corners {
      set values {}
      set earliest ""
      set latest ""
      dict for {name times} [dict get $sinks $clock] {
        if {![dict exists $times $corner]} {
          error "$clock has no arrival at $name at the $corner corner"
        }
        set time [dict get $times $corner]
        lappend values $time
        if {$earliest eq "" || $time < [dict get $sinks $clock $earliest $corner]} {
          set earliest $name
        }
        if {$latest eq "" || $time > [dict get $sinks $clock $latest $corner]} {
          set latest $name
        }
      }
      lassign [stats $values] low mean high
      dict set means $clock $corner $mean
      dict set insertion $clock $corner [list $high [expr {$high - $low}]]
      line [format "%-11s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high \
        [expr {$high - $low}]]
      lappend extremes [format "%-11s %-6s %-8s %s" $clock $corner earliest $earliest]
      lappend extremes [format "%-11s %-6s %-8s %s" $clock $corner latest $latest]
    }
  }
  line ""
  line [format "%-11s %-6s %-8s %s" clock corner sink pin]
  foreach extreme $extremes {
    line $extreme
  }
  line ""

  # port registers
  # Input ports count through their fanout to register data pins, output ports through their fanin from register
  # clock pins. Only sinks of the group's own clock are kept.
  set groups {
    evt/pix clk_core {evt_* pix_*}
    ahb clk_fabric {ahb_*}
  }
  line "Port registers take data from the group's input ports or drive its output ports. Their distance is counted"
  line "from the mean arrival over all sinks of their clock."
  line ""
  line [format "%-8s %-11s %-6s %9s %10s  %s" group clock corner registers "from mean" "farthest register"]
  foreach {group clock patterns} $groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set instances {}
    if {[llength $inputs]} {
      foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
          dict set instances [get_full_name [$pin instance]] 1
        }
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
          dict set instances [get_full_name [$pin instance]] 1
        }
      }
    }
    set registers {}
    foreach instance [dict keys $instances] {
      if {[dict exists $owners $clock $instance]} {
        lappend registers [dict get $owners $clock $instance]
      }
    }
    if {![llength $registers]} {
      error "no $clock registers found on the $group ports"
    }
    foreach corner $corners {
      set worst -1
      foreach name $registers {
        set offset [expr {[dict get $sinks $clock $name $corner] - [dict get $means $clock $corner]}]
        if {abs($offset) > $worst} {
          set worst [expr {abs($offset)}]
          set farthest [format "%s (%+.1f)" $name $offset]
        }
      }
      dict set spread $group $corner $worst
      line [format "%-8s %-11s %-6s %9d %10.1f  %s" $group $clock $corner [llength $registers] $worst $farthest]
    }
  }
  line ""

  # macro clock pins
  # The strip macros have a tree of their own, which must bring its eight pins to one arrival.
  line [format "%-9s %-6s %6s %8s %8s %8s" macros corner pins min max spread]
  foreach {group master} {strip fakeram_256x128 transpose fakeram7_64x256} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $owners clk_core $name]} {
        error "no clk_core arrival at macro $name"
      }
      lappend pins [dict get $owners clk_core $name]
    }
    if {![llength $pins]} {
      error "no $master macros"
    }
    foreach corner $corners {
      lassign [stats [lmap pin $pins {dict get $sinks clk_core $pin $corner}]] low mean high
      line [format "%-9s %-6s %6d %8.1f %8.1f %8.1f" $group $corner [llength $pins] $low $high [expr {$high - $low}]]
    }
  }
  line ""

  # checks
  lassign [dict get $insertion clk_core slow] latest skew
  check "clk_core insertion delay, slow" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps, limit %d ps" $latest $insertion_limit]
  check "clk_core skew, slow" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %d ps" $skew $skew_limit]
  foreach {group clock patterns} $groups {
    set limit [dict get $spread_limits $clock]
    foreach corner $corners {
      set worst [dict get $spread $group $corner]
      check "$group registers from the mean $clock arrival, $corner" [expr {$worst <= $limit}] \
        [format "%.1f ps, limit %d ps" $worst $limit]
    }
  }
} message]
if {$failed} {
  line "FAIL clock report: cannot be computed: $message"
  incr failures
}

puts [join $lines \n]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
if {$failures} {
  puts "$failures clock checks failed"
  exit 1
}
puts "all clock checks passed"
