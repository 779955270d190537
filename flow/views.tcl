# hand-off views of one corner: set CORNER to slow or fast
# Each corner is written in a session of its own, because with both corners loaded the fast view takes the slow
# corner's clock-to-output delays. The timing views are written from constraints without drivers on the inputs, so
# that the clock port's driving cell is not counted into every arc.
set corners $::env(CORNER)
source flow/setup.tcl
source flow/slvt.tcl
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
read_spef -corner $corners $flow_dir/6_final.spef
file mkdir $flow_dir/views
if {$corners eq "slow"} {
  write_sdc -no_timestamp $flow_dir/views/verden_sra.sdc
}

set_drive 0 [all_inputs]
write_timing_model -scene $corners -library_name verden_sra_$corners $flow_dir/views/verden_sra_$corners.lib

# the abstract, the netlist and the constraints are the same at every corner
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/views/verden_sra.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/views/verden_sra.v
  file copy -force $flow_dir/6_final.spef $flow_dir/views/verden_sra.spef
  file copy -force $flow_dir/6_final.gds $flow_dir/views/verden_sra.gds
}
