name,figure,value
vfu,bench_credit_macs_per_cycle,56.008
vfu,bench_credit_owed_beats,502
vfu,bench_credit_starved_cycles,0
vfu,bench_cycles,7115
vfu,bench_even_owed_beats,0
vfu,bench_even_starved_cycles,0
vfu,bench_latency_over_taps,11
vfu,bench_macs_per_cycle,64
vfu,bench_pattern_macs_per_cycle,56.004
vfu,bench_pattern_owed_beats,263
vfu,bench_pattern_starved_cycles,0
vfu,bench_stall_macs_per_cycle,64
vfu,bench_stall_owed_beats,40
vfu,bench_stall_starved_cycles,0
vfu,bench_steady_from_ns,909.523
vfu,bench_steady_to_ns,6461.91
vfu,cell_area_um2,4135.97
vfu,core_area_um2,103974
vfu,die_area_um2,107426
vfu,excepted_endpoints,188
vfu,exceptions,22
vfu,hold_slack_ns,0.00774
vfu,max_delays_ns,0.943
vfu,period_ns,0.943
vfu,power_mw,115.434
vfu,setup_slack_ns,0.085304
vfu,synth_cells,14524
vfu,timed_endpoints,22848
vfu,wire_length_um,436086
vfu_1200,bench_credit_macs_per_cycle,56.008
vfu_1200,bench_credit_owed_beats,502
vfu_1200,bench_credit_starved_cycles,0
vfu_1200,bench_cycles,7131
vfu_1200,bench_even_owed_beats,0
vfu_1200,bench_even_starved_cycles,0
vfu_1200,bench_latency_over_taps,11
vfu_1200,bench_macs_per_cycle,64
vfu_1200,bench_pattern_macs_per_cycle,56.004
vfu_1200,bench_pattern_owed_beats,263
vfu_1200,bench_pattern_starved_cycles,0
vfu_1200,bench_stall_macs_per_cycle,64
vfu_1200,bench_stall_owed_beats,40
vfu_1200,bench_stall_starved_cycles,0
vfu_1200,bench_steady_from_ns,816.756
vfu_1200,bench_steady_to_ns,5721.46
vfu_1200,cell_area_um2,4103.83
vfu_1200,core_area_um2,103974
vfu_1200,die_area_um2,107426
vfu_1200,excepted_endpoints,188
vfu_1200,exceptions,22
vfu_1200,hold_slack_ns,0.00677
vfu_1200,max_delays_ns,1.776
vfu_1200,period_ns,0.833
vfu_1200,power_mw,128.65
vfu_1200,setup_slack_ns,0.035153
vfu_1200,synth_cells,14218
vfu_1200,timed_endpoints,22848
vfu_1200,wire_length_um,424769
vfu_eco1,bench_credit_macs_per_cycle,56.008
vfu_eco1,bench_credit_owed_beats,502
vfu_eco1,bench_credit_starved_cycles,0
vfu_eco1,bench_cycles,7115
vfu_eco1,bench_even_owed_beats,0
vfu_eco1,bench_even_starved_cycles,0
vfu_eco1,bench_latency_over_taps,11
vfu_eco1,bench_macs_per_cycle,64
vfu_eco1,bench_pattern_macs_per_cycle,56.004
vfu_eco1,bench_pattern_owed_beats,263
vfu_eco1,bench_pattern_starved_cycles,0
vfu_eco1,bench_stall_macs_per_cycle,64
vfu_eco1,bench_stall_owed_beats,40
vfu_eco1,bench_stall_starved_cycles,0
vfu_eco1,bench_steady_from_ns,909.523
vfu_eco1,bench_steady_to_ns,6461.91
vfu_eco1,cell_area_um2,4136.04
vfu_eco1,core_area_um2,103974
vfu_eco1,die_area_um2,107426
vfu_eco1,excepted_endpoints,188
vfu_eco1,exceptions,22
vfu_eco1,hold_slack_ns,0.00774
vfu_eco1,max_delays_ns,0.943
vfu_eco1,period_ns,0.943
vfu_eco1,power_mw,115.434
vfu_eco1,setup_slack_ns,0.085358
vfu_eco1,synth_cells,14442
vfu_eco1,timed_endpoints,22848
vfu_eco1,wire_length_um,436369
vfu_eco2,bench_credit_macs_per_cycle,56.008
vfu_eco2,bench_credit_owed_beats,502
vfu_eco2,bench_credit_starved_cycles,0
vfu_eco2,bench_cycles,7115
vfu_eco2,bench_even_owed_beats,0
vfu_eco2,bench_even_starved_cycles,0
vfu_eco2,bench_latency_over_taps,11
vfu_eco2,bench_macs_per_cycle,64
vfu_eco2,bench_pattern_macs_per_cycle,56.004
vfu_eco2,bench_pattern_owed_beats,263
vfu_eco2,bench_pattern_starved_cycles,0
vfu_eco2,bench_stall_macs_per_cycle,64
vfu_eco2,bench_stall_owed_beats,40
vfu_eco2,bench_stall_starved_cycles,0
vfu_eco2,bench_steady_from_ns,909.523
vfu_eco2,bench_steady_to_ns,6461.91
vfu_eco2,cell_area_um2,4241.12
vfu_eco2,core_area_um2,103974
vfu_eco2,die_area_um2,107426
vfu_eco2,excepted_endpoints,188
vfu_eco2,exceptions,22
vfu_eco2,hold_slack_ns,0.007748
vfu_eco2,max_delays_ns,0.943
vfu_eco2,period_ns,0.943
vfu_eco2,power_mw,115.692
vfu_eco2,setup_slack_ns,0.075478
vfu_eco2,synth_cells,14405
vfu_eco2,timed_endpoints,22988
vfu_eco2,wire_length_um,432320
vfu_fix,bench_credit_macs_per_cycle,56.008
vfu_fix,bench_credit_owed_beats,503
vfu_fix,bench_credit_starved_cycles,0
vfu_fix,bench_cycles,7115
vfu_fix,bench_even_owed_beats,0
vfu_fix,bench_even_starved_cycles,0
vfu_fix,bench_latency_over_taps,11
vfu_fix,bench_macs_per_cycle,64
vfu_fix,bench_pattern_macs_per_cycle,56.004
vfu_fix,bench_pattern_owed_beats,262
vfu_fix,bench_pattern_starved_cycles,0
vfu_fix,bench_short_owed_beats,0
vfu_fix,bench_short_starved_cycles,0
vfu_fix,bench_stall_macs_per_cycle,64
vfu_fix,bench_stall_owed_beats,40
vfu_fix,bench_stall_starved_cycles,0
vfu_fix,bench_steady_from_ns,909.523
vfu_fix,bench_steady_to_ns,6461.91
vfu_fix,cell_area_um2,4588.89
vfu_fix,core_area_um2,104114
vfu_fix,die_area_um2,106956
vfu_fix,excepted_endpoints,188
vfu_fix,exceptions,22
vfu_fix,hold_slack_ns,0.009547
vfu_fix,max_delays_ns,0.943
vfu_fix,period_ns,0.943
vfu_fix,power_mw,99.1004
vfu_fix,setup_slack_ns,0.077067
vfu_fix,synth_cells,14628
vfu_fix,timed_endpoints,23166
vfu_fix,wire_length_um,502048
vfu_lp,bench_credit_macs_per_cycle,56.008
vfu_lp,bench_credit_owed_beats,502
vfu_lp,bench_credit_starved_cycles,0
vfu_lp,bench_cycles,7115
vfu_lp,bench_even_owed_beats,0
vfu_lp,bench_even_starved_cycles,0
vfu_lp,bench_latency_over_taps,11
vfu_lp,bench_macs_per_cycle,64
vfu_lp,bench_pattern_macs_per_cycle,56.004
vfu_lp,bench_pattern_owed_beats,263
vfu_lp,bench_pattern_starved_cycles,0
vfu_lp,bench_stall_macs_per_cycle,64
vfu_lp,bench_stall_owed_beats,40
vfu_lp,bench_stall_starved_cycles,0
vfu_lp,bench_steady_from_ns,909.523
vfu_lp,bench_steady_to_ns,6461.91
vfu_lp,cell_area_um2,4273.02
vfu_lp,core_area_um2,103974
vfu_lp,die_area_um2,107426
vfu_lp,excepted_endpoints,188
vfu_lp,exceptions,22
vfu_lp,hold_slack_ns,0.010198
vfu_lp,max_delays_ns,0.943
vfu_lp,period_ns,0.943
vfu_lp,power_mw,98.3487
vfu_lp,setup_slack_ns,0.076176
vfu_lp,synth_cells,14486
vfu_lp,timed_endpoints,22998
vfu_lp,wire_length_um,442220
vfu_spare,bench_credit_macs_per_cycle,56.008
vfu_spare,bench_credit_owed_beats,502
vfu_spare,bench_credit_starved_cycles,0
vfu_spare,bench_cycles,7115
vfu_spare,bench_even_owed_beats,0
vfu_spare,bench_even_starved_cycles,0
vfu_spare,bench_latency_over_taps,11
vfu_spare,bench_macs_per_cycle,64
vfu_spare,bench_pattern_macs_per_cycle,56.004
vfu_spare,bench_pattern_owed_beats,263
vfu_spare,bench_pattern_starved_cycles,0
vfu_spare,bench_stall_macs_per_cycle,64
vfu_spare,bench_stall_owed_beats,40
vfu_spare,bench_stall_starved_cycles,0
vfu_spare,bench_steady_from_ns,909.523
vfu_spare,bench_steady_to_ns,6461.91
vfu_spare,cell_area_um2,4241.12
vfu_spare,core_area_um2,103974
vfu_spare,die_area_um2,107426
vfu_spare,excepted_endpoints,188
vfu_spare,exceptions,22
vfu_spare,hold_slack_ns,0.007748
vfu_spare,max_delays_ns,0.943
vfu_spare,period_ns,0.943
vfu_spare,power_mw,115.692
vfu_spare,setup_slack_ns,0.075481
vfu_spare,synth_cells,14450
vfu_spare,timed_endpoints,22988
vfu_spare,wire_length_um,432134
vfu_tile,bench_cycles,4113
vfu_tile,bench_latency_over_taps,7
vfu_tile,bench_macs_per_cycle,8
vfu_tile,cell_area_um2,3425.38
vfu_tile,core_area_um2,5280
vfu_tile,die_area_um2,5617.79
vfu_tile,excepted_endpoints,0
vfu_tile,exceptions,1
vfu_tile,hold_slack_ns,0.007994
vfu_tile,period_ns,0.943
vfu_tile,power_mw,9.33607
vfu_tile,setup_slack_ns,0.048089
vfu_tile,synth_cells,17635
vfu_tile,timed_endpoints,18698
vfu_tile,wire_length_um,123440
vfu_tile_1200,bench_cycles,4113
vfu_tile_1200,bench_latency_over_taps,7
vfu_tile_1200,bench_macs_per_cycle,8
vfu_tile_1200,cell_area_um2,3410.54
vfu_tile_1200,core_area_um2,5280
vfu_tile_1200,die_area_um2,5617.79
vfu_tile_1200,excepted_endpoints,0
vfu_tile_1200,exceptions,1
vfu_tile_1200,hold_slack_ns,0.006526
vfu_tile_1200,period_ns,0.833
vfu_tile_1200,power_mw,10.632
vfu_tile_1200,setup_slack_ns,0.04183
vfu_tile_1200,synth_cells,17643
vfu_tile_1200,timed_endpoints,18698
vfu_tile_1200,wire_length_um,121697
vfu_tile_lp,bench_cycles,4113
vfu_tile_lp,bench_latency_over_taps,7
vfu_tile_lp,bench_macs_per_cycle,8
vfu_tile_lp,cell_area_um2,3468.29
vfu_tile_lp,core_area_um2,5280
vfu_tile_lp,die_area_um2,5617.79
vfu_tile_lp,excepted_endpoints,0
vfu_tile_lp,exceptions,1
vfu_tile_lp,hold_slack_ns,0.00818
vfu_tile_lp,period_ns,0.943
vfu_tile_lp,power_mw,8.51355
vfu_tile_lp,setup_slack_ns,0.034611
vfu_tile_lp,synth_cells,17585
vfu_tile_lp,timed_endpoints,18830
vfu_tile_lp,wire_length_um,124919
vfu_tile_spare,bench_cycles,4113
vfu_tile_spare,bench_latency_over_taps,7
vfu_tile_spare,bench_macs_per_cycle,8
vfu_tile_spare,cell_area_um2,3475.54
vfu_tile_spare,core_area_um2,5280
vfu_tile_spare,die_area_um2,5617.79
vfu_tile_spare,excepted_endpoints,0
vfu_tile_spare,exceptions,1
vfu_tile_spare,hold_slack_ns,0.005792
vfu_tile_spare,period_ns,0.943
vfu_tile_spare,power_mw,9.36729
vfu_tile_spare,setup_slack_ns,0.047462
vfu_tile_spare,synth_cells,17635
vfu_tile_spare,timed_endpoints,18830
vfu_tile_spare,wire_length_um,123324
vfu_wide,bench_credit_macs_per_cycle,56.008
vfu_wide,bench_credit_owed_beats,502
vfu_wide,bench_credit_starved_cycles,0
vfu_wide,bench_cycles,7115
vfu_wide,bench_even_owed_beats,0
vfu_wide,bench_even_starved_cycles,0
vfu_wide,bench_latency_over_taps,11
vfu_wide,bench_macs_per_cycle,64
vfu_wide,bench_pattern_macs_per_cycle,56.004
vfu_wide,bench_pattern_owed_beats,263
vfu_wide,bench_pattern_starved_cycles,0
vfu_wide,bench_stall_macs_per_cycle,64
vfu_wide,bench_stall_owed_beats,40
vfu_wide,bench_stall_starved_cycles,0
vfu_wide,bench_steady_from_ns,909.523
vfu_wide,bench_steady_to_ns,6461.91
vfu_wide,cell_area_um2,4410.39
vfu_wide,core_area_um2,104114
vfu_wide,die_area_um2,106956
vfu_wide,excepted_endpoints,188
vfu_wide,exceptions,22
vfu_wide,hold_slack_ns,0.005445
vfu_wide,max_delays_ns,0.943
vfu_wide,period_ns,0.943
vfu_wide,power_mw,98.7226
vfu_wide,setup_slack_ns,0.098772
vfu_wide,synth_cells,14486
vfu_wide,timed_endpoints,23074
vfu_wide,wire_length_um,487707
