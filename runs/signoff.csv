name,figure,value
eutin_es,bench_queue_full_drops,0
eutin_es,bench_quota_command_ns,279.5
eutin_es,bench_read_beats_per_cycle,1
eutin_es,bench_read_latency_cycles,6
eutin_es,bench_write_beats_per_cycle,1
eutin_es,cell_area_um2,8786.46
eutin_es,core_area_um2,36410
eutin_es,die_area_um2,38457.1
eutin_es,excepted_endpoints,516
eutin_es,exceptions,23
eutin_es,hold_slack_ns,0.007547
eutin_es,max_delays_ns,7.431
eutin_es,period_ns,1
eutin_es,power_mw,104.079
eutin_es,setup_slack_ns,0.038204
eutin_es,synth_cells,50484
eutin_es,timed_endpoints,84172
eutin_es,wire_length_um,732874
eutin_es-1v1,bench_queue_full_drops,0
eutin_es-1v1,bench_quota_command_ns,279.5
eutin_es-1v1,bench_read_beats_per_cycle,1
eutin_es-1v1,bench_read_latency_cycles,6
eutin_es-1v1,bench_write_beats_per_cycle,1
eutin_es-1v1,cell_area_um2,8851.91
eutin_es-1v1,core_area_um2,36410
eutin_es-1v1,die_area_um2,38457.1
eutin_es-1v1,excepted_endpoints,516
eutin_es-1v1,exceptions,23
eutin_es-1v1,hold_slack_ns,0.007547
eutin_es-1v1,max_delays_ns,7.431
eutin_es-1v1,period_ns,1
eutin_es-1v1,power_mw,104.082
eutin_es-1v1,setup_slack_ns,0.0382
eutin_es-1v1,synth_cells,50261
eutin_es-1v1,timed_endpoints,84172
eutin_es-1v1,wire_length_um,733227
eutin_es-1v2,bench_queue_full_drops,0
eutin_es-1v2,bench_quota_command_ns,279.5
eutin_es-1v2,bench_read_beats_per_cycle,1
eutin_es-1v2,bench_read_latency_cycles,6
eutin_es-1v2,bench_write_beats_per_cycle,1
eutin_es-1v2,cell_area_um2,8851.91
eutin_es-1v2,core_area_um2,36410
eutin_es-1v2,die_area_um2,38457.1
eutin_es-1v2,excepted_endpoints,516
eutin_es-1v2,exceptions,23
eutin_es-1v2,hold_slack_ns,0.007547
eutin_es-1v2,max_delays_ns,7.431
eutin_es-1v2,period_ns,1
eutin_es-1v2,power_mw,104.076
eutin_es-1v2,setup_slack_ns,0.0382
eutin_es-1v2,synth_cells,50420
eutin_es-1v2,timed_endpoints,84172
eutin_es-1v2,wire_length_um,733269
