# mfe_top functional mode with tightened stream output budgets

source constraints/mfe_top/func.sdc

# Flag and vector streams, east edge
set_output_delay {*}$pixel_clock -max 5.5 $stream_outputs
set_output_delay {*}$pixel_clock -min -1.0 $stream_outputs
