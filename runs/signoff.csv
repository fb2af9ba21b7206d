name,figure,value
cdpd_engine,bench_cycles,4068
cdpd_engine,bench_engines,6
cdpd_engine,bench_lane_samples_per_cycle,9
cdpd_engine,bench_latency_cycles,201
cdpd_engine,bench_steady_from_ns,2122.3
cdpd_engine,bench_steady_to_ns,3287.4
cdpd_engine,cell_area_um2,12422.2
cdpd_engine,core_area_um2,19905.5
cdpd_engine,die_area_um2,20615.9
cdpd_engine,excepted_endpoints,0
cdpd_engine,exceptions,2
cdpd_engine,hold_slack_ns,0.004299
cdpd_engine,period_ns,0.888889
cdpd_engine,power_mw,51.5614
cdpd_engine,setup_slack_ns,0.015883
cdpd_engine,synth_cells,72829
cdpd_engine,timed_endpoints,55970
cdpd_engine,wire_length_um,404515
cdpd_top,bench_cycles,4068
cdpd_top,bench_engines,6
cdpd_top,bench_lane_samples_per_cycle,9
cdpd_top,bench_latency_cycles,201
cdpd_top,bench_steady_from_ns,2122.3
cdpd_top,bench_steady_to_ns,3287.4
cdpd_top,cell_area_um2,9674.22
cdpd_top,core_area_um2,152638
cdpd_top,die_area_um2,156191
cdpd_top,engine_samples_per_cycle,1.5
cdpd_top,excepted_endpoints,250
cdpd_top,exceptions,16
cdpd_top,hold_slack_ns,0.000224
cdpd_top,max_delays_ns,0.888889
cdpd_top,multicycles,3
cdpd_top,period_ns,0.888889
cdpd_top,power_mw,333.904
cdpd_top,setup_slack_ns,0.007881
cdpd_top,synth_cells,53688
cdpd_top,timed_endpoints,41712
cdpd_top,wire_length_um,849057
