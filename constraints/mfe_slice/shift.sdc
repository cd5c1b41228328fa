# Slice scan shift mode

# Clock, at the tester's shift rate
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.2 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Test mode is high throughout scan test
set_case_analysis 1 [get_ports test_mode]
# The scan multiplexers pass the chains on every clock of this mode
set_case_analysis 1 [get_ports scan_en]

# Ports
source [file join [file dirname [info script]] ports.sdc]

# Scan, 20 ns on each side at the tester
set scan_budget 20.0
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
