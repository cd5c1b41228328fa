# mfe_top functional mode with 1 ns of hold uncertainty

source constraints/mfe_top/func.sdc
set_clock_uncertainty -hold 1.0 [all_clocks]
