name,figure,value
spittal_osc,bench_latency_cycles,12
spittal_osc,bench_line_cycles,1920
spittal_osc,bench_video_end_ns,18556
spittal_osc,bench_video_start_ns,3176
spittal_osc,bench_write_slots_peak,226
spittal_osc,cell_area_um2,13401
spittal_osc,core_area_um2,33812.1
spittal_osc,die_area_um2,35452.3
spittal_osc,excepted_endpoints,9306
spittal_osc,exceptions,15
spittal_osc,hold_slack_ns,0.002931
spittal_osc,max_delays_ns,0.941
spittal_osc,period_ns,0.94118
spittal_osc,power_mw,61.6219
spittal_osc,setup_slack_ns,0.025883
spittal_osc,synth_cells,64598
spittal_osc,timed_endpoints,87607
spittal_osc,wire_length_um,529429
spittal_osc_1200,bench_latency_cycles,12
spittal_osc_1200,bench_line_cycles,1920
spittal_osc_1200,bench_video_end_ns,16728
spittal_osc_1200,bench_video_start_ns,3112
spittal_osc_1200,bench_write_slots_peak,226
spittal_osc_1200,cell_area_um2,13624.5
spittal_osc_1200,core_area_um2,33812.1
spittal_osc_1200,die_area_um2,35452.3
spittal_osc_1200,excepted_endpoints,9306
spittal_osc_1200,exceptions,15
spittal_osc_1200,hold_slack_ns,0.004897
spittal_osc_1200,max_delays_ns,0.833
spittal_osc_1200,period_ns,0.83333
spittal_osc_1200,power_mw,69.0527
spittal_osc_1200,setup_slack_ns,0.021272
spittal_osc_1200,synth_cells,65498
spittal_osc_1200,timed_endpoints,87835
spittal_osc_1200,wire_length_um,524471
spittal_osc_compact,bench_latency_cycles,12
spittal_osc_compact,bench_line_cycles,1920
spittal_osc_compact,bench_video_end_ns,18556
spittal_osc_compact,bench_video_start_ns,3176
spittal_osc_compact,bench_write_slots_peak,226
spittal_osc_compact,cell_area_um2,10957.7
spittal_osc_compact,core_area_um2,30166.4
spittal_osc_compact,die_area_um2,31716.8
spittal_osc_compact,excepted_endpoints,9306
spittal_osc_compact,exceptions,15
spittal_osc_compact,hold_slack_ns,0.003334
spittal_osc_compact,max_delays_ns,0.941
spittal_osc_compact,period_ns,0.94118
spittal_osc_compact,power_mw,74.4236
spittal_osc_compact,setup_slack_ns,0.022489
spittal_osc_compact,synth_cells,57148
spittal_osc_compact,timed_endpoints,66057
spittal_osc_compact,wire_length_um,436844
spittal_osc_eco,bench_latency_cycles,12
spittal_osc_eco,bench_line_cycles,1920
spittal_osc_eco,bench_video_end_ns,18556
spittal_osc_eco,bench_video_start_ns,3176
spittal_osc_eco,bench_write_slots_peak,226
spittal_osc_eco,cell_area_um2,13463.3
spittal_osc_eco,core_area_um2,33812.1
spittal_osc_eco,die_area_um2,35452.3
spittal_osc_eco,excepted_endpoints,9306
spittal_osc_eco,exceptions,15
spittal_osc_eco,hold_slack_ns,0.002927
spittal_osc_eco,max_delays_ns,0.941
spittal_osc_eco,period_ns,0.94118
spittal_osc_eco,power_mw,61.6817
spittal_osc_eco,setup_slack_ns,0.012034
spittal_osc_eco,synth_cells,64791
spittal_osc_eco,timed_endpoints,87839
spittal_osc_eco,wire_length_um,535593
