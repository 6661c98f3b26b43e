name,figure,value
spittal_osc,bench_latency_cycles,12
spittal_osc,bench_line_cycles,1920
spittal_osc,bench_video_end_ns,18556
spittal_osc,bench_video_start_ns,3176
spittal_osc,bench_write_slots_peak,226
spittal_osc,cell_area_um2,15181.1
spittal_osc,core_area_um2,36844.5
spittal_osc,die_area_um2,38556.1
spittal_osc,excepted_endpoints,9306
spittal_osc,exceptions,15
spittal_osc,hold_slack_ns,0.003982
spittal_osc,max_delays_ns,0.941
spittal_osc,period_ns,0.94118
spittal_osc,power_mw,62.0063
spittal_osc,setup_slack_ns,0.030081
spittal_osc,synth_cells,69948
spittal_osc,timed_endpoints,103083
spittal_osc,wire_length_um,594538
spittal_osc_1200,bench_latency_cycles,12
spittal_osc_1200,bench_line_cycles,1920
spittal_osc_1200,bench_video_end_ns,16728
spittal_osc_1200,bench_video_start_ns,3112
spittal_osc_1200,bench_write_slots_peak,226
spittal_osc_1200,cell_area_um2,15497.3
spittal_osc_1200,core_area_um2,36844.5
spittal_osc_1200,die_area_um2,38556.1
spittal_osc_1200,excepted_endpoints,9306
spittal_osc_1200,exceptions,15
spittal_osc_1200,hold_slack_ns,0.006531
spittal_osc_1200,max_delays_ns,0.833
spittal_osc_1200,period_ns,0.83333
spittal_osc_1200,power_mw,70.308
spittal_osc_1200,setup_slack_ns,0.01725
spittal_osc_1200,synth_cells,72530
spittal_osc_1200,timed_endpoints,103311
spittal_osc_1200,wire_length_um,581008
spittal_osc_compact,bench_latency_cycles,12
spittal_osc_compact,bench_line_cycles,1920
spittal_osc_compact,bench_video_end_ns,18556
spittal_osc_compact,bench_video_start_ns,3176
spittal_osc_compact,bench_write_slots_peak,226
spittal_osc_compact,cell_area_um2,12647.6
spittal_osc_compact,core_area_um2,33178.7
spittal_osc_compact,die_area_um2,34803.5
spittal_osc_compact,excepted_endpoints,9306
spittal_osc_compact,exceptions,15
spittal_osc_compact,hold_slack_ns,0.002224
spittal_osc_compact,max_delays_ns,0.941
spittal_osc_compact,period_ns,0.94118
spittal_osc_compact,power_mw,75.3574
spittal_osc_compact,setup_slack_ns,0.023305
spittal_osc_compact,synth_cells,62086
spittal_osc_compact,timed_endpoints,81533
spittal_osc_compact,wire_length_um,503613
spittal_osc_eco,bench_latency_cycles,12
spittal_osc_eco,bench_line_cycles,1920
spittal_osc_eco,bench_video_end_ns,18556
spittal_osc_eco,bench_video_start_ns,3176
spittal_osc_eco,bench_write_slots_peak,226
spittal_osc_eco,cell_area_um2,15228.9
spittal_osc_eco,core_area_um2,36844.5
spittal_osc_eco,die_area_um2,38556.1
spittal_osc_eco,excepted_endpoints,9306
spittal_osc_eco,exceptions,15
spittal_osc_eco,hold_slack_ns,0.003982
spittal_osc_eco,max_delays_ns,0.941
spittal_osc_eco,period_ns,0.94118
spittal_osc_eco,power_mw,62.03
spittal_osc_eco,setup_slack_ns,0.026857
spittal_osc_eco,synth_cells,69985
spittal_osc_eco,timed_endpoints,103315
spittal_osc_eco,wire_length_um,598287
