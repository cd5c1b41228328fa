# mfe_top scan shift mode

# Clocks
# The tester shifts at 25 MHz on clk_pix.
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# scan_en is high for the whole shift, so every chain runs from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so the clamps are open, the slice clocks run and the
# reset synchronizers are bypassed, which lets the chains reach every slice.
set_case_analysis 1 [get_ports test_mode]

# Ports and crossings
source [file join [file dirname [info script]] interfaces.sdc]

# Scan ports, south edge
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$pixel_clock -max 20.0 $scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $scan_inputs
set_output_delay {*}$pixel_clock -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports {scan_out[*]}]
