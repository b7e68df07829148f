# CLOCKS
# Both clocks shift at 100 MHz.
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Scan shift holds test_mode and scan_en high, which forces every clock gate open and selects scan data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# PORTS
# Every port has half the shift period. The data ports follow their functional clock, chain 15 and the AHB
# ports shift on hclk, and the other chains on clk_core.
set port_budget [expr {0.5 * $shift_period}]
set core_inputs [get_ports {tone_valid tone_data[*] tone_first tone_symbol[*] chest_valid chest_data[*] chest_first
  chest_symbol[*] llr_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {tone_ready chest_ready llr_valid llr_data[*] llr_last llr_symbol[*] scan_out[0]
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[15]}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[15]}]

set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$bus_outside -max $port_budget $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $port_budget $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs
