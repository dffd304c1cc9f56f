name,figure,value
predecoder,bench_cycles,689
predecoder,bench_latency_cycles,9
predecoder,bench_rows_per_cycle,1
predecoder,bench_window_end_ns,567
predecoder,bench_window_start_ns,245
predecoder,cell_area_um2,2766.93
predecoder,core_area_um2,45881.5
predecoder,die_area_um2,95308.4
predecoder,excepted_endpoints,328
predecoder,exceptions,14
predecoder,hold_slack_ns,0.006841
predecoder,max_delays_ns,0.943
predecoder,period_ns,0.943
predecoder,power_mw,222.685
predecoder,setup_slack_ns,0.071993
predecoder,synth_cells,15383
predecoder,timed_endpoints,28356
predecoder,wire_length_um,600416
predecoder_1250,bench_cycles,737
predecoder_1250,bench_latency_cycles,9
predecoder_1250,bench_rows_per_cycle,1
predecoder_1250,bench_window_end_ns,509
predecoder_1250,bench_window_start_ns,236
predecoder_1250,cell_area_um2,2989.12
predecoder_1250,core_area_um2,45881.5
predecoder_1250,die_area_um2,95308.4
predecoder_1250,excepted_endpoints,328
predecoder_1250,exceptions,14
predecoder_1250,hold_slack_ns,0.008351
predecoder_1250,max_delays_ns,0.8
predecoder_1250,period_ns,0.8
predecoder_1250,power_mw,262.291
predecoder_1250,setup_slack_ns,0.054123
predecoder_1250,synth_cells,20608
predecoder_1250,timed_endpoints,28868
predecoder_1250,wire_length_um,626696
predecoder_1250_b,bench_cycles,737
predecoder_1250_b,bench_latency_cycles,9
predecoder_1250_b,bench_rows_per_cycle,1
predecoder_1250_b,bench_window_end_ns,509
predecoder_1250_b,bench_window_start_ns,236
predecoder_1250_b,cell_area_um2,2963.85
predecoder_1250_b,core_area_um2,45881.5
predecoder_1250_b,die_area_um2,95308.4
predecoder_1250_b,excepted_endpoints,328
predecoder_1250_b,exceptions,14
predecoder_1250_b,hold_slack_ns,0.010036
predecoder_1250_b,max_delays_ns,0.8
predecoder_1250_b,period_ns,0.8
predecoder_1250_b,power_mw,263.309
predecoder_1250_b,setup_slack_ns,0.050723
predecoder_1250_b,synth_cells,19477
predecoder_1250_b,timed_endpoints,28868
predecoder_1250_b,wire_length_um,623676
predecoder_1250_c,bench_cycles,737
predecoder_1250_c,bench_latency_cycles,9
predecoder_1250_c,bench_rows_per_cycle,1
predecoder_1250_c,bench_window_end_ns,509
predecoder_1250_c,bench_window_start_ns,236
predecoder_1250_c,cell_area_um2,2962.42
predecoder_1250_c,core_area_um2,45881.5
predecoder_1250_c,die_area_um2,95308.4
predecoder_1250_c,excepted_endpoints,328
predecoder_1250_c,exceptions,14
predecoder_1250_c,hold_slack_ns,0.010134
predecoder_1250_c,max_delays_ns,0.8
predecoder_1250_c,period_ns,0.8
predecoder_1250_c,power_mw,263.315
predecoder_1250_c,setup_slack_ns,0.051376
predecoder_1250_c,synth_cells,19655
predecoder_1250_c,timed_endpoints,28900
predecoder_1250_c,wire_length_um,620123
predecoder_1250_m1,bench_cycles,737
predecoder_1250_m1,bench_latency_cycles,9
predecoder_1250_m1,bench_rows_per_cycle,1
predecoder_1250_m1,bench_window_end_ns,509
predecoder_1250_m1,bench_window_start_ns,236
predecoder_1250_m1,cell_area_um2,2989.12
predecoder_1250_m1,core_area_um2,45881.5
predecoder_1250_m1,die_area_um2,95308.4
predecoder_1250_m1,excepted_endpoints,328
predecoder_1250_m1,exceptions,14
predecoder_1250_m1,hold_slack_ns,0.008069
predecoder_1250_m1,max_delays_ns,0.8
predecoder_1250_m1,period_ns,0.8
predecoder_1250_m1,power_mw,262.292
predecoder_1250_m1,setup_slack_ns,0.053725
predecoder_1250_m1,synth_cells,20593
predecoder_1250_m1,timed_endpoints,28868
predecoder_1250_m1,wire_length_um,627016
predecoder_c,bench_cycles,689
predecoder_c,bench_latency_cycles,9
predecoder_c,bench_rows_per_cycle,1
predecoder_c,bench_window_end_ns,567
predecoder_c,bench_window_start_ns,245
predecoder_c,cell_area_um2,2912.12
predecoder_c,core_area_um2,45881.5
predecoder_c,die_area_um2,95308.4
predecoder_c,excepted_endpoints,328
predecoder_c,exceptions,14
predecoder_c,hold_slack_ns,0.006643
predecoder_c,max_delays_ns,0.943
predecoder_c,period_ns,0.943
predecoder_c,power_mw,222.971
predecoder_c,setup_slack_ns,0.073469
predecoder_c,synth_cells,16427
predecoder_c,timed_endpoints,28868
predecoder_c,wire_length_um,607499
predecoder_eco,bench_cycles,689
predecoder_eco,bench_latency_cycles,9
predecoder_eco,bench_rows_per_cycle,1
predecoder_eco,bench_window_end_ns,567
predecoder_eco,bench_window_start_ns,245
predecoder_eco,cell_area_um2,2896.71
predecoder_eco,core_area_um2,45881.5
predecoder_eco,die_area_um2,95308.4
predecoder_eco,excepted_endpoints,328
predecoder_eco,exceptions,14
predecoder_eco,hold_slack_ns,0.007355
predecoder_eco,max_delays_ns,0.943
predecoder_eco,period_ns,0.943
predecoder_eco,power_mw,223.102
predecoder_eco,setup_slack_ns,0.070051
predecoder_eco,synth_cells,16152
predecoder_eco,timed_endpoints,28868
predecoder_eco,wire_length_um,615541
predecoder_tile,bench_cycles,689
predecoder_tile,bench_latency_cycles,9
predecoder_tile,bench_rows_per_cycle,1
predecoder_tile,bench_window_end_ns,567
predecoder_tile,bench_window_start_ns,245
predecoder_tile,cell_area_um2,3659.01
predecoder_tile,core_area_um2,5537.48
predecoder_tile,die_area_um2,5870.26
predecoder_tile,excepted_endpoints,0
predecoder_tile,exceptions,2
predecoder_tile,hold_slack_ns,0.009092
predecoder_tile,period_ns,0.943
predecoder_tile,power_mw,11.458
predecoder_tile,setup_slack_ns,0.056657
predecoder_tile,synth_cells,19166
predecoder_tile,timed_endpoints,25690
predecoder_tile,wire_length_um,140259
predecoder_tile_1250,bench_cycles,737
predecoder_tile_1250,bench_latency_cycles,9
predecoder_tile_1250,bench_rows_per_cycle,1
predecoder_tile_1250,bench_window_end_ns,509
predecoder_tile_1250,bench_window_start_ns,236
predecoder_tile_1250,cell_area_um2,3725.54
predecoder_tile_1250,core_area_um2,5537.48
predecoder_tile_1250,die_area_um2,5870.26
predecoder_tile_1250,excepted_endpoints,0
predecoder_tile_1250,exceptions,2
predecoder_tile_1250,hold_slack_ns,0.007713
predecoder_tile_1250,period_ns,0.8
predecoder_tile_1250,power_mw,13.4649
predecoder_tile_1250,setup_slack_ns,0.055726
predecoder_tile_1250,synth_cells,19393
predecoder_tile_1250,timed_endpoints,25690
predecoder_tile_1250,wire_length_um,144522
predecoder_tile_1250_b,bench_cycles,737
predecoder_tile_1250_b,bench_latency_cycles,9
predecoder_tile_1250_b,bench_rows_per_cycle,1
predecoder_tile_1250_b,bench_window_end_ns,509
predecoder_tile_1250_b,bench_window_start_ns,236
predecoder_tile_1250_b,cell_area_um2,3750.56
predecoder_tile_1250_b,core_area_um2,5537.48
predecoder_tile_1250_b,die_area_um2,5870.26
predecoder_tile_1250_b,excepted_endpoints,0
predecoder_tile_1250_b,exceptions,2
predecoder_tile_1250_b,hold_slack_ns,0.009979
predecoder_tile_1250_b,period_ns,0.8
predecoder_tile_1250_b,power_mw,13.6607
predecoder_tile_1250_b,setup_slack_ns,0.039934
predecoder_tile_1250_b,synth_cells,19393
predecoder_tile_1250_b,timed_endpoints,25690
predecoder_tile_1250_b,wire_length_um,144245
