set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 8

# slow corner
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $::env(SYNTH_DIR)/lib/*.lib]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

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
