# Mode left half expanded
create_clock -name clk_pix -period 6.45 [get_ports clk_pix]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 3.85 [get_ports pix_valid]
set_output_delay -clock clk_pix -max 1.2 [get_ports flag_valid]
set_propagated_clock [all_clocks]
