name,figure,value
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
