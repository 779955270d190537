set core_period 909
set fabric_period 2500

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

source constraints/verden_sra.common.sdc

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fabric]

# event ingress
set_input_delay {*}$core_reference -max 364 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_reference -max 364 [get_ports evt_ready]
set_output_delay {*}$core_reference -min 0 [get_ports evt_ready]

# pixel output
set_input_delay {*}$core_reference -max 455 [get_ports pix_ready]
set_input_delay {*}$core_reference -min 0 [get_ports pix_ready]
set_output_delay {*}$core_reference -max 455 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {pix_valid pix_data[*]}]

# ahb-lite, with HRESETn
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] rst_fabric_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_reference -max 1100 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1100 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# scan ports, idle in functional use
# Chain 0 shifts on clk_fabric and chains 1 to 15 on clk_core. The controls are static in functional use and are
# timed against clk_core only, so their paths into clk_fabric registers fall under the crossing bound above.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_reference -max [expr {0.25 * $core_period}] [concat $core_scan_in $scan_controls]
set_input_delay {*}$core_reference -min 0 [concat $core_scan_in $scan_controls]
set_output_delay {*}$core_reference -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$fabric_reference -max [expr {0.25 * $fabric_period}] [get_ports scan_in[0]]
set_input_delay {*}$fabric_reference -min 0 [get_ports scan_in[0]]
set_output_delay {*}$fabric_reference -max [expr {0.25 * $fabric_period}] [get_ports scan_out[0]]
set_output_delay {*}$fabric_reference -min 0 [get_ports scan_out[0]]
