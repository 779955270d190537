if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {pix_valid pix_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# on-chip variation
# The SRAM macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# clock crossings
# Every path from clk_fabric to clk_core ends at a two-flop synchronizer or at held data that is stable before the
# synchronized request arrives, so its delay is bounded to one core period and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Paths from clk_core to clk_fabric end at the acknowledge and core-up synchronizers or at read data held stable
# until the synchronized acknowledge, so the same bound applies.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# core reset
# rst_core_n is asserted and released asynchronously. It reaches the reset synchronizer, and in scan mode the reset
# nets directly. The input delay only gives its paths an arrival, so that the bound below times them.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
# asynchronous input, bounded like a crossing
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous input, no hold relation to either clock
set_false_path -hold -from [get_ports rst_core_n]
