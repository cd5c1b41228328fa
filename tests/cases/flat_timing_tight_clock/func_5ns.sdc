# mfe_top functional mode with clk_pix at 5 ns

# Clocks
create_clock -name clk_pix -period 5.0 [get_ports clk_pix]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode is tied low outside test, so the sequencer and the reset synchronizers work as in the field.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift, so every scan multiplexer passes functional data.
set_case_analysis 0 [get_ports scan_en]

# Ports and crossings
source constraints/mfe_top/interfaces.sdc

# Scan ports, south edge
# The chains are idle outside shift. Their ports keep a nominal 1 ns budget, so that
# no port is left without a clock and the last flop of each chain stays near its pin.
set_input_delay {*}$pixel_clock -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$pixel_clock -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports {scan_out[*]}]
