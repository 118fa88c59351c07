name,figure,value
eutin_es,bench_queue_full_drops,0
eutin_es,bench_quota_command_ns,279.5
eutin_es,bench_read_beats_per_cycle,1
eutin_es,bench_read_latency_cycles,6
eutin_es,bench_write_beats_per_cycle,1
eutin_es,cell_area_um2,9208.8
eutin_es,core_area_um2,36410
eutin_es,die_area_um2,38457.1
eutin_es,excepted_endpoints,480
eutin_es,exceptions,23
eutin_es,hold_slack_ns,0.010729
eutin_es,logic_power_mw,16.6987
eutin_es,max_delays_ns,7.431
eutin_es,period_ns,1
eutin_es,power_mw,92.3009
eutin_es,setup_slack_ns,0.168668
eutin_es,synth_cells,44262
eutin_es,timed_endpoints,85662
eutin_es,wire_length_um,759448
eutin_es_1100,bench_queue_full_drops,0
eutin_es_1100,bench_quota_command_ns,279.5
eutin_es_1100,bench_read_beats_per_cycle,1
eutin_es_1100,bench_read_latency_cycles,6
eutin_es_1100,bench_write_beats_per_cycle,1
eutin_es_1100,cell_area_um2,9208.8
eutin_es_1100,core_area_um2,36410
eutin_es_1100,die_area_um2,38457.1
eutin_es_1100,excepted_endpoints,480
eutin_es_1100,exceptions,23
eutin_es_1100,hold_slack_ns,0.010729
eutin_es_1100,logic_power_mw,18.1884
eutin_es_1100,max_delays_ns,7.34
eutin_es_1100,period_ns,0.909
eutin_es_1100,power_mw,101.125
eutin_es_1100,setup_slack_ns,0.081013
eutin_es_1100,synth_cells,44262
eutin_es_1100,timed_endpoints,85662
eutin_es_1100,wire_length_um,759448
