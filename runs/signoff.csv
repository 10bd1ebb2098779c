name,figure,value
eye_lane,bench_dropped_symbols,0
eye_lane,bench_peak_write_fill,4
eye_lane,bench_symbols_per_lane_cycle,4
eye_lane,bench_window_close_spread_ps,775.1
eye_lane,bench_window_open_spread_ps,725.7
eye_lane,cell_area_um2,2571.75
eye_lane,core_area_um2,4258.73
eye_lane,die_area_um2,4545.31
eye_lane,excepted_endpoints,1304
eye_lane,exceptions,22
eye_lane,hold_slack_ns,0.011421
eye_lane,max_delays_ns,1.4
eye_lane,period_ns,0.88889
eye_lane,power_mw,10.0147
eye_lane,setup_slack_ns,0.034643
eye_lane,synth_cells,15695
eye_lane,timed_endpoints,10962
eye_lane,wire_length_um,73850.2
