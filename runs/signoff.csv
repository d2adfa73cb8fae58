name,figure,value
xhc_engine,bench_min_stream_mbps,455
xhc_engine,cell_area_um2,1.39731e+06
xhc_engine,core_area_um2,3.97312e+06
xhc_engine,die_area_um2,4.06089e+06
xhc_engine,excepted_endpoints,608
xhc_engine,exceptions,10
xhc_engine,hold_slack_ns,0.082349
xhc_engine,max_delays_ns,8
xhc_engine,period_ns,8.333
xhc_engine,power_mw,93.9472
xhc_engine,setup_slack_ns,0.085088
xhc_engine,synth_cells,47948
xhc_engine,timed_endpoints,78422
xhc_engine,wire_length_um,6.28705e+06
