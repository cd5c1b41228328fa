# Slice constraints for the layout flow

# Clock
create_clock -name clk_pix -period 6.45 [get_ports clk_pix]
set_clock_uncertainty -setup 0.2 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Ports
source [file join [file dirname [info script]] ports.sdc]

# Scan, left free so that the layout times and repairs functional and shift paths together.
# Scan inputs settle half a shift cycle ahead (20 ns of 40), so here they take no outside
# delay and get the functional period in full.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 0.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
