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
eye_lane,power_mw,10.0149
eye_lane,setup_slack_ns,0.034643
eye_lane,synth_cells,15695
eye_lane,timed_endpoints,10962
eye_lane,wire_length_um,73850.2
eye_lane_18g,bench_dropped_symbols,0
eye_lane_18g,bench_peak_write_fill,4
eye_lane_18g,bench_symbols_per_lane_cycle,4
eye_lane_18g,bench_window_close_spread_ps,675.5
eye_lane_18g,bench_window_open_spread_ps,707.2
eye_lane_18g,cell_area_um2,2617.21
eye_lane_18g,core_area_um2,4258.73
eye_lane_18g,die_area_um2,4545.31
eye_lane_18g,excepted_endpoints,1304
eye_lane_18g,exceptions,22
eye_lane_18g,hold_slack_ns,0.011932
eye_lane_18g,max_delays_ns,1.4
eye_lane_18g,period_ns,0.83333
eye_lane_18g,power_mw,10.4788
eye_lane_18g,setup_slack_ns,0.029709
eye_lane_18g,synth_cells,16360
eye_lane_18g,timed_endpoints,10962
eye_lane_18g,wire_length_um,76088.4
travertine_eye,bench_dropped_symbols,0
travertine_eye,bench_peak_write_fill,4
travertine_eye,bench_symbols_per_lane_cycle,4
travertine_eye,bench_window_close_spread_ps,775.1
travertine_eye,bench_window_open_spread_ps,725.7
travertine_eye,cell_area_um2,5098.86
travertine_eye,core_area_um2,59148.1
travertine_eye,die_area_um2,61296.1
travertine_eye,excepted_endpoints,52
travertine_eye,exceptions,8
travertine_eye,hold_slack_ns,0.01378
travertine_eye,max_delays_ns,0.8
travertine_eye,period_ns,0.88889
travertine_eye,power_mw,107.916
travertine_eye,setup_slack_ns,0.043982
travertine_eye,synth_cells,21656
travertine_eye,timed_endpoints,30430
travertine_eye,wire_length_um,373202
travertine_eye_18g,bench_dropped_symbols,0
travertine_eye_18g,bench_peak_write_fill,4
travertine_eye_18g,bench_symbols_per_lane_cycle,4
travertine_eye_18g,bench_window_close_spread_ps,675.5
travertine_eye_18g,bench_window_open_spread_ps,707.2
travertine_eye_18g,cell_area_um2,5250.17
travertine_eye_18g,core_area_um2,59148.1
travertine_eye_18g,die_area_um2,61296.1
travertine_eye_18g,excepted_endpoints,52
travertine_eye_18g,exceptions,8
travertine_eye_18g,hold_slack_ns,0.015825
travertine_eye_18g,max_delays_ns,0.8
travertine_eye_18g,period_ns,0.83333
travertine_eye_18g,power_mw,112.16
travertine_eye_18g,setup_slack_ns,0.040686
travertine_eye_18g,synth_cells,21729
travertine_eye_18g,timed_endpoints,30430
travertine_eye_18g,wire_length_um,362710
travertine_eye_rf64,bench_dropped_symbols,0
travertine_eye_rf64,bench_peak_write_fill,4
travertine_eye_rf64,bench_symbols_per_lane_cycle,4
travertine_eye_rf64,bench_window_close_spread_ps,775.1
travertine_eye_rf64,bench_window_open_spread_ps,725.7
travertine_eye_rf64,cell_area_um2,5770.4
travertine_eye_rf64,core_area_um2,66184
travertine_eye_rf64,die_area_um2,68438.2
travertine_eye_rf64,excepted_endpoints,52
travertine_eye_rf64,exceptions,8
travertine_eye_rf64,hold_slack_ns,0.015273
travertine_eye_rf64,max_delays_ns,0.8
travertine_eye_rf64,period_ns,0.88889
travertine_eye_rf64,power_mw,144.551
travertine_eye_rf64,setup_slack_ns,0.022479
travertine_eye_rf64,synth_cells,22585
travertine_eye_rf64,timed_endpoints,35038
travertine_eye_rf64,wire_length_um,444979
