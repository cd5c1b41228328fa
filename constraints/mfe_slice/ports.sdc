# Slice port budgets

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]

# Drivers and loads of the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Every port gets 3.85 ns outside the slice, which leaves 2.6 ns inside on each side.
# Budgets count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]
set budget 3.85

# Reset and strap
set control [get_ports {rst_n slice_id[*]}]
set_input_delay {*}$outside -max $budget $control
set_input_delay {*}$outside -min 0.0 $control

# Pixels
set pixels [get_ports {px_data[*] px_halo_n[*] px_halo_s[*] px_valid px_sof px_sol}]
set_input_delay {*}$outside -max $budget $pixels
set_input_delay {*}$outside -min 0.0 $pixels

# Thresholds and window roles
set roles [get_ports {thr_data[*] thr_valid win_first win_last win_map win_valid}]
set_input_delay {*}$outside -max $budget $roles
set_input_delay {*}$outside -min 0.0 $roles

# Row counts
set counts [get_ports {cnt_data[*] cnt_valid}]
set_output_delay {*}$outside -max $budget $counts
set_output_delay {*}$outside -min 0.0 $counts

# BIST
set_input_delay {*}$outside -max $budget [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set bist_status [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -max $budget $bist_status
set_output_delay {*}$outside -min 0.0 $bist_status

# Flags and vectors
set east [get_ports {flg_data[*] flg_valid flg_sof flg_sol mv_data[*] mv_valid}]
set_output_delay {*}$outside -max $budget $east
set_output_delay {*}$outside -min 0.0 $east

# Border links
set links_in [get_ports {nb_n_in[*] nb_s_in[*]}]
set_input_delay {*}$outside -max $budget $links_in
set_input_delay {*}$outside -min 0.0 $links_in
set links_out [get_ports {nb_n_out[*] nb_s_out[*]}]
set_output_delay {*}$outside -max $budget $links_out
set_output_delay {*}$outside -min 0.0 $links_out
