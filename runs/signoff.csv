name,figure,value
wde8_lane,bench_cycles,2160
wde8_lane,bench_lane_last_row_delay,230
wde8_lane,bench_lane_output_cycles,1512
wde8_lane,bench_lane_output_words,1512
wde8_lane,cell_area_um2,5152.4
wde8_lane,core_area_um2,9599.94
wde8_lane,die_area_um2,10053.2
wde8_lane,excepted_endpoints,0
wde8_lane,exceptions,1
wde8_lane,hold_slack_ns,0.007813
wde8_lane,period_ns,1
wde8_lane,power_mw,22.5581
wde8_lane,setup_slack_ns,0.03439
wde8_lane,synth_cells,28617
wde8_lane,timed_endpoints,28202
wde8_lane,wire_length_um,204865
wde8_stage,bench_cycles,4657
wde8_stage,bench_stage_send_cycles,3785
wde8_stage,bench_stage_tiles_sent,14
wde8_stage,cell_area_um2,1984.19
wde8_stage,core_area_um2,22726
wde8_stage,die_area_um2,23396.6
wde8_stage,excepted_endpoints,0
wde8_stage,exceptions,1
wde8_stage,hold_slack_ns,0.018723
wde8_stage,period_ns,1
wde8_stage,power_mw,100.774
wde8_stage,setup_slack_ns,0.031063
wde8_stage,synth_cells,8636
wde8_stage,timed_endpoints,13652
wde8_stage,wire_length_um,262738
wde8_top,aspect_ratio,2.39394
wde8_top,bench_cycles,7350
wde8_top,bench_first_tile_latency,289
wde8_top,bench_read_beats,4352
wde8_top,bench_streams_per_lane,8
wde8_top,bench_weights_per_cycle,32
wde8_top,bench_weights_per_cycle_bound200,22.305
wde8_top,bench_weights_per_cycle_latency200,23.143
wde8_top,cell_area_um2,2237.39
wde8_top,core_area_um2,97550.6
wde8_top,die_area_um2,100537
wde8_top,excepted_endpoints,104
wde8_top,exceptions,7
wde8_top,hold_slack_ns,0.008745
wde8_top,max_delays_ns,1
wde8_top,period_ns,1
wde8_top,power_mw,198.338
wde8_top,setup_slack_ns,0.05049
wde8_top,sustained_rate,1
wde8_top,synth_cells,9395
wde8_top,timed_endpoints,14454
wde8_top,wire_length_um,338381
wde_lane,bench_cycles,2660
wde_lane,bench_lane_last_row_delay,312
wde_lane,bench_lane_output_cycles,2015
wde_lane,bench_lane_output_words,1512
wde_lane,cell_area_um2,4287.32
wde_lane,core_area_um2,8113.07
wde_lane,die_area_um2,8529.36
wde_lane,excepted_endpoints,0
wde_lane,exceptions,1
wde_lane,hold_slack_ns,0.008637
wde_lane,period_ns,1
wde_lane,power_mw,21.4318
wde_lane,setup_slack_ns,0.044156
wde_lane,synth_cells,23604
wde_lane,timed_endpoints,24142
wde_lane,wire_length_um,161566
wde_stage,bench_cycles,5161
wde_stage,bench_stage_send_cycles,4289
wde_stage,bench_stage_tiles_sent,14
wde_stage,cell_area_um2,1984.19
wde_stage,core_area_um2,22726
wde_stage,die_area_um2,23396.6
wde_stage,excepted_endpoints,0
wde_stage,exceptions,1
wde_stage,hold_slack_ns,0.018723
wde_stage,period_ns,1
wde_stage,power_mw,100.374
wde_stage,setup_slack_ns,0.031063
wde_stage,synth_cells,8636
wde_stage,timed_endpoints,13652
wde_stage,wire_length_um,262738
wde_top,aspect_ratio,2.42965
wde_top,bench_cycles,9370
wde_top,bench_first_tile_latency,369
wde_top,bench_read_beats,4352
wde_top,bench_streams_per_lane,6
wde_top,bench_weights_per_cycle,24
wde_top,bench_weights_per_cycle_bound200,22.435
wde_top,bench_weights_per_cycle_latency200,22.997
wde_top,cell_area_um2,2150.48
wde_top,core_area_um2,87707.4
wde_top,die_area_um2,90548.9
wde_top,excepted_endpoints,104
wde_top,exceptions,7
wde_top,hold_slack_ns,0.009932
wde_top,max_delays_ns,1
wde_top,period_ns,1
wde_top,power_mw,191.443
wde_top,setup_slack_ns,0.052308
wde_top,sustained_rate,1
wde_top,synth_cells,9234
wde_top,timed_endpoints,14446
wde_top,wire_length_um,313049
