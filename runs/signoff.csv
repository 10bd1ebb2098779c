name,figure,value
eye_lane,bench_dropped_symbols,0
eye_lane,bench_peak_write_fill,4
eye_lane,bench_symbols_per_lane_cycle,4
eye_lane,bench_window_close_spread_ps,775.1
eye_lane,bench_window_open_spread_ps,725.7
eye_lane,cell_area_um2,2563.16
eye_lane,core_area_um2,4258.73
eye_lane,die_area_um2,4545.31
eye_lane,excepted_endpoints,1304
eye_lane,exceptions,22
eye_lane,hold_slack_ns,0.011767
eye_lane,max_delays_ns,1.4
eye_lane,period_ns,0.88889
eye_lane,power_mw,9.85306
eye_lane,setup_slack_ns,0.022508
eye_lane,synth_cells,15674
eye_lane,timed_endpoints,10966
eye_lane,wire_length_um,74080.8
eye_lane_18g,bench_dropped_symbols,0
eye_lane_18g,bench_peak_write_fill,4
eye_lane_18g,bench_symbols_per_lane_cycle,4
eye_lane_18g,bench_window_close_spread_ps,675.5
eye_lane_18g,bench_window_open_spread_ps,707.2
eye_lane_18g,cell_area_um2,2614.16
eye_lane_18g,core_area_um2,4258.73
eye_lane_18g,die_area_um2,4545.31
eye_lane_18g,excepted_endpoints,1304
eye_lane_18g,exceptions,22
eye_lane_18g,hold_slack_ns,0.010938
eye_lane_18g,max_delays_ns,1.4
eye_lane_18g,period_ns,0.83333
eye_lane_18g,power_mw,10.5712
eye_lane_18g,setup_slack_ns,0.029383
eye_lane_18g,synth_cells,16277
eye_lane_18g,timed_endpoints,10966
eye_lane_18g,wire_length_um,75257.6
travertine_eye,bench_dropped_symbols,0
travertine_eye,bench_peak_write_fill,4
travertine_eye,bench_symbols_per_lane_cycle,4
travertine_eye,bench_window_close_spread_ps,775.1
travertine_eye,bench_window_open_spread_ps,725.7
travertine_eye,cell_area_um2,5254.95
travertine_eye,core_area_um2,59148.1
travertine_eye,die_area_um2,61296.1
travertine_eye,excepted_endpoints,52
travertine_eye,exceptions,8
travertine_eye,hold_slack_ns,0.01519
travertine_eye,max_delays_ns,0.8
travertine_eye,period_ns,0.88889
travertine_eye,power_mw,107.699
travertine_eye,setup_slack_ns,0.043694
travertine_eye,synth_cells,22196
travertine_eye,timed_endpoints,31006
travertine_eye,wire_length_um,369982
travertine_eye_18g,bench_dropped_symbols,0
travertine_eye_18g,bench_peak_write_fill,4
travertine_eye_18g,bench_symbols_per_lane_cycle,4
travertine_eye_18g,bench_window_close_spread_ps,675.5
travertine_eye_18g,bench_window_open_spread_ps,707.2
travertine_eye_18g,cell_area_um2,5366.64
travertine_eye_18g,core_area_um2,59148.1
travertine_eye_18g,die_area_um2,61296.1
travertine_eye_18g,excepted_endpoints,52
travertine_eye_18g,exceptions,8
travertine_eye_18g,hold_slack_ns,0.01558
travertine_eye_18g,max_delays_ns,0.8
travertine_eye_18g,period_ns,0.83333
travertine_eye_18g,power_mw,112.782
travertine_eye_18g,setup_slack_ns,0.041139
travertine_eye_18g,synth_cells,22240
travertine_eye_18g,timed_endpoints,31006
travertine_eye_18g,wire_length_um,351279
travertine_eye_rf64,bench_dropped_symbols,0
travertine_eye_rf64,bench_peak_write_fill,4
travertine_eye_rf64,bench_symbols_per_lane_cycle,4
travertine_eye_rf64,bench_window_close_spread_ps,775.1
travertine_eye_rf64,bench_window_open_spread_ps,725.7
travertine_eye_rf64,cell_area_um2,5870.27
travertine_eye_rf64,core_area_um2,66184
travertine_eye_rf64,die_area_um2,68438.2
travertine_eye_rf64,excepted_endpoints,52
travertine_eye_rf64,exceptions,8
travertine_eye_rf64,hold_slack_ns,0.015902
travertine_eye_rf64,max_delays_ns,0.8
travertine_eye_rf64,period_ns,0.88889
travertine_eye_rf64,power_mw,144.641
travertine_eye_rf64,setup_slack_ns,0.020202
travertine_eye_rf64,synth_cells,23241
travertine_eye_rf64,timed_endpoints,35614
travertine_eye_rf64,wire_length_um,475215
