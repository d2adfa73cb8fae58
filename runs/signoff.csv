name,figure,value
xhc_engine,bench_min_stream_mbps,460
xhc_engine,cell_area_um2,1.48251e+06
xhc_engine,core_area_um2,4.28434e+06
xhc_engine,die_area_um2,4.3756e+06
xhc_engine,excepted_endpoints,14083
xhc_engine,exceptions,12
xhc_engine,hold_slack_ns,0.039124
xhc_engine,max_delays_ns,8
xhc_engine,period_ns,8.333
xhc_engine,power_mw,134.039
xhc_engine,setup_slack_ns,0.723756
xhc_engine,synth_cells,67064
xhc_engine,timed_endpoints,74089
xhc_engine,wire_length_um,6.55299e+06
