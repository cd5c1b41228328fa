name,figure,value
mfe_slice,bench_cycles,232613
mfe_slice,bench_fps,2018
mfe_slice,bench_lanes,8
mfe_slice,bench_latency_cycles,13
mfe_slice,cell_area_um2,692816
mfe_slice,core_area_um2,1.9662e+06
mfe_slice,die_area_um2,1.99482e+06
mfe_slice,excepted_endpoints,0
mfe_slice,exceptions,6
mfe_slice,hold_slack_ns,0.115335
mfe_slice,period_ns,6.45
mfe_slice,power_mw,81.3861
mfe_slice,setup_slack_ns,0.032288
mfe_slice,synth_cells,38126
mfe_slice,timed_endpoints,48999
mfe_slice,wire_length_um,2.61874e+06
