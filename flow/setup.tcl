set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 8

# corners
# Placement is timed at the slow corner alone. From the clock tree on, the fast corner is loaded too, for hold. The
# macros have a typical view only, which serves both corners under the derate of the constraints.
if {![info exists corners]} {
  set corners slow
}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
set corner_folders {slow lib fast lib_fast}
foreach corner $corners {
  foreach lib [lsort [glob $::env(SYNTH_DIR)/[dict get $corner_folders $corner]/*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

# wire models
# Clock nets above the leaves are routed on M4 to M7 and estimated on M5, where most of their wire runs. The
# platform's average clock resistance is close to that of M2 and overstates the insertion delay by half. Leaf clock
# nets are estimated and routed as signals.
proc set_wire_models {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::platform/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
}

# clock routing rule
# Every clock net above the leaves gets twice the spacing on every layer. A net is a leaf when it reaches a register or
# macro clock pin, as the global router tells them. The nets are found from the clock ports through buffers, inverters
# and clock gates, so that buffers added by a repair are covered when this runs again.
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue [lmap port {clk_core clk_fabric} {[$block findBTerm $port] getNet}]
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && [[$term getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  dict values $nets
}

proc is_leaf_net {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc apply_clock_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clock_trunk -spacing *2
    set rule [$block findNonDefaultRule clock_trunk]
  }
  set count 0
  foreach net [clock_nets] {
    $net setSigType CLOCK
    if {[is_leaf_net $net]} continue
    $net setNonDefaultRule $rule
    incr count
  }
  puts "clock rule: $count nets above the leaves"
}

# cells the flow may not add
# Scan flops stay usable, so that the repair can size up a scan flop that drives a long net. The resizer never turns
# a plain register into a scan flop, so nothing else changes.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# constraints
# Every STA warning while the constraints are read is an error, so a name that matches nothing stops the stage.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "constraints: $message"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "timing: unconstrained endpoints or unclocked registers"
  }
}

# instance names
# Patterns match odb names with their escapes removed. Each captures the index that it classifies by.
set strip_buffer_pattern {buffer_?\[?([ab01])}
set strip_bank_pattern {bank_?\[?([0-3])}
set row_slice_pattern {^u_transform\.u_row_pass\.g_slice\[(\d+)\]\.}
set column_slice_pattern {^u_transform\.u_col_pass\.g_slice\[(\d+)\]\.}
set reset_sync_pattern {^u_reset\.}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}
