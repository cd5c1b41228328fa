name,figure,value
mfe_slice,cell_area_um2,692816
mfe_slice,core_area_um2,1.9662e+06
mfe_slice,die_area_um2,1.99482e+06
mfe_slice,excepted_endpoints,0
mfe_slice,exceptions,6
mfe_slice,hold_slack_ns,0.115335
mfe_slice,period_ns,6.45
mfe_slice,power_mw,84.61
mfe_slice,setup_slack_ns,0.032288
mfe_slice,synth_cells,38126
mfe_slice,timed_endpoints,48999
mfe_slice,wire_length_um,2.61874e+06
mfe_top,bench_cycles,232613
mfe_top,bench_fps,2018
mfe_top,bench_lanes,8
mfe_top,bench_latency_cycles,13
mfe_top,cell_area_um2,445809
mfe_top,core_area_um2,9.59786e+06
mfe_top,die_area_um2,9.59834e+06
mfe_top,excepted_endpoints,6116
mfe_top,exceptions,23
mfe_top,fps_per_lane,252.25
mfe_top,hold_slack_ns,0.095774
mfe_top,max_delays_ns,6.45
mfe_top,period_ns,6.45
mfe_top,power_mw,379.488
mfe_top,setup_slack_ns,0.139946
mfe_top,synth_cells,16473
mfe_top,timed_endpoints,45317
mfe_top,wire_length_um,3.09143e+06
