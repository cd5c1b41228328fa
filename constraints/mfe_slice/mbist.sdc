# Slice memory BIST mode

# Clock; the March run uses the functional clock
create_clock -name clk_pix -period 6.45 [get_ports clk_pix]
set_clock_uncertainty -setup 0.2 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Test controls are low outside scan, so the scan multiplexers pass functional data only
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the BIST runs
set_case_analysis 0 [get_ports scan_en]

# Ports
source [file join [file dirname [info script]] ports.sdc]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
