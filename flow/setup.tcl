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
# Clock wires are estimated on M5, where the tree runs, because the platform's average resistance is close to that
# of M2 and overstates the insertion delay by half.
proc set_wire_models {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::platform/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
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
