set corners {slow fast}
source flow/setup.tcl
source flow/slvt.tcl
read_db $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/6_final.v

foreach corner $corners {
  read_spef -corner $corner $flow_dir/6_final.spef
}

set stage 6_final
source flow/report.tcl
