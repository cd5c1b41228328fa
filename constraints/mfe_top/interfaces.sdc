# Top port budgets and crossings

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads of the board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set tap_clock [at_mean_arrival tck]

# Pixel stream, west edge
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sof pix_sol pix_cfg}]
set_input_delay {*}$pixel_clock -max 2.9 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# Flag and vector streams, east edge
set stream_outputs [get_ports {flag_data[*] flag_valid flag_sof flag_sol vec_data[*] vec_valid}]
set_output_delay {*}$pixel_clock -max 2.6 $stream_outputs
set_output_delay {*}$pixel_clock -min 0.0 $stream_outputs
set_input_delay {*}$pixel_clock -max 2.6 [get_ports vec_ready]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports vec_ready]

# TAP, south edge
set_input_delay {*}$tap_clock -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0.0 [get_ports tdo]

# Asynchronous resets
# rst_n asserts at any time and is released through the reset synchronizers, so it has
# no clock. Its wire is held to one clk_pix period, the specification's crossing bound.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk_pix, since its release is synchronized.
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP at any time and reaches clk_pix only through the BIST
# controller's release chain. It is held to the same crossing bound.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to either clock, since both sides wait four edges after it.
set_false_path -hold -from [get_ports trst_n]

# Supply handshake, south edge
# pwr_ok comes from the external switch with no clock. It is synchronized for the sequence
# and also clears the clamp hold flop directly, so its wire is held to the crossing bound.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports pwr_ok]
# pwr_ok has no hold relation to clk_pix, since every register that samples it is a synchronizer or is cleared by it.
set_false_path -hold -from [get_ports pwr_ok]
# pwr_en drives the external switch, which has no clock, so it only gets the crossing bound.
set_max_delay 6.45 -ignore_clock_latency -to [get_ports pwr_en]
# pwr_en has no hold requirement, since the switch answers on pwr_ok many cycles later.
set_false_path -hold -to [get_ports pwr_en]

# TAP words between tck and clk_pix
# The BIST command and status words cross by toggle handshakes into two-flop synchronizers,
# and each word is stable while its toggle settles. Every path from tck to clk_pix is such
# a handshake, held to one clk_pix period.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_pix]
# The handshake data has no hold relation, since the receiver samples it only after the toggle.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_pix]
# The same handshakes from clk_pix to tck.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks tck]
# The handshake data has no hold relation, since the receiver samples it only after the toggle.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks tck]
