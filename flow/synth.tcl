yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set synth_dir $::env(SYNTH_DIR)
set cell_libs [lsort [glob $synth_dir/lib/*.lib]]
set macro_libs [list \
  $platform/lib/NLDM/fakeram_256x128.lib \
  $platform/lib/NLDM/fakeram7_64x256.lib]

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
read_slang -D SYNTHESIS --top verden_sra --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top verden_sra

# generic synthesis, by module
synth -top verden_sra -run :fine
synth -top verden_sra -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# register names
# Registers are named inside their own module, before flattening, because a flat netlist names a register after
# whichever alias of its output survives, often a wire of the parent.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# synchronizer flops must not merge with other registers that sample the same signal
setattr -set keep 1 sra_sync*/t:\$_*DFF* sra_reset_sync*/t:\$_*DFF*

flatten
opt -purge

# flops
# DFFHQx4 has no scan twin, so every register maps to DFFHQNx* and the floorplan stage swaps those for SDFHx*.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay
# no adder map: the FA and HA cells were slower at this clock than the gates abc builds
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
set constraints $synth_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -D 909 -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports
tee -o $synth_dir/check.rpt check
tee -o $synth_dir/stat.rpt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
