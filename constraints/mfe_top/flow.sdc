# mfe_top constraints for the layout flow

# Clocks
create_clock -name clk_pix -period 6.45 [get_ports clk_pix]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ports and crossings
source [file join [file dirname [info script]] interfaces.sdc]

# Pixel inputs, hold
# Keep 0.35 ns more hold on the pixel inputs than their budget asks. Timed flat with the
# slices, the mean clock arrival counts the slices' registers and falls about 0.3 ns
# earlier, and the pixel registers behind the pins then missed hold by 0.015 ns.
set_input_delay {*}$pixel_clock -min -0.35 $pixel_inputs

# Scan, south edge
# The scan controls are left free, so that the layout times and repairs functional and
# shift paths together, the scan_en tree included. The scan ports take the nominal 1 ns
# of the functional modes, which is tighter than shift's 20 ns of 40.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$pixel_clock -max 1.0 $scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $scan_inputs
set_output_delay {*}$pixel_clock -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports {scan_out[*]}]
# scan_en and test_mode are static in every mode, where sign-off holds them by case
# analysis. Here both of their settings are timed at once, and their own edges are not.
set_false_path -from [get_ports {scan_en test_mode}]
# The slices' scan enables are constant in every mode: scan_en is held low outside shift,
# and test_mode opens the input gates in shift.
set_false_path -through [get_pins {u_slice*/scan_en}]
