set shift_period 10000

# clk_core
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# scan shift
# every register takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan mode takes rst_core_n past the reset synchronizer
set_case_analysis 1 [get_ports scan_mode]

source constraints/verden_sra.common.sdc

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fabric]
set port_delay [expr {0.25 * $shift_period}]

# core ports
set core_inputs [get_ports {evt_valid evt_data[*] pix_ready scan_en scan_mode}]
set core_outputs [get_ports {evt_ready pix_valid pix_data[*]}]
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max $port_delay $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $port_delay $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] rst_fabric_n scan_in[0]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[0]}]
set_input_delay {*}$fabric_reference -max $port_delay $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max $port_delay $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs
