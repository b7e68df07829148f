# CLOCKS
set clk_core_period 1111
set hclk_period 3333

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode holds the test inputs low. The flow sets FLOW_SCAN_FREE to leave scan_en free, so that
# its repair also sees the scan paths, which sign-off times in the shift mode.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# TONES (WEST)
set tone_inputs [get_ports {tone_valid tone_data[*] tone_first tone_symbol[*]}]
set_input_delay {*}$core_outside -max 720 $tone_inputs
set_input_delay {*}$core_outside -min 0 $tone_inputs
set_output_delay {*}$core_outside -max 720 [get_ports tone_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tone_ready]

# CHANNEL ESTIMATES (NORTH)
set chest_inputs [get_ports {chest_valid chest_data[*] chest_first chest_symbol[*]}]
set_input_delay {*}$core_outside -max 500 $chest_inputs
set_input_delay {*}$core_outside -min 0 $chest_inputs
set_output_delay {*}$core_outside -max 500 [get_ports chest_ready]
set_output_delay {*}$core_outside -min 0 [get_ports chest_ready]

# LLRS (EAST)
set llr_outputs [get_ports {llr_valid llr_data[*] llr_last llr_symbol[*]}]
set_output_delay {*}$core_outside -max 440 $llr_outputs
set_output_delay {*}$core_outside -min 0 $llr_outputs
set_input_delay {*}$core_outside -max 440 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]

# AHB-LITE (SOUTH)
set bus_budget [expr {0.5 * $hclk_period}]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus_outside -max $bus_budget $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $bus_budget $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# TEST (SOUTH)
# Chains 0 to 14 shift on clk_core and chain 15 on hclk.
set test_budget [expr {0.5 * $clk_core_period}]
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$bus_outside -max $bus_budget [get_ports {scan_in[15]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -max $bus_budget [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[15]}]

# FLOW ONLY
# With scan_en left free in the flow, its paths into the hclk flops count against the clk_core to hclk
# crossing bound at the functional period, which no mode has. Sign-off times them in the shift mode.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks hclk]
}
