name,figure,value
eutin_es,bench_queue_full_drops,0
eutin_es,bench_quota_command_ns,279.5
eutin_es,bench_read_beats_per_cycle,1
eutin_es,bench_read_latency_cycles,6
eutin_es,bench_write_beats_per_cycle,1
eutin_es,cell_area_um2,8946.32
eutin_es,core_area_um2,36410
eutin_es,die_area_um2,38457.1
eutin_es,excepted_endpoints,516
eutin_es,exceptions,23
eutin_es,hold_slack_ns,0.009118
eutin_es,logic_power_mw,16.4482
eutin_es,max_delays_ns,7.431
eutin_es,period_ns,1
eutin_es,power_mw,92.1057
eutin_es,setup_slack_ns,0.071761
eutin_es,synth_cells,41809
eutin_es,timed_endpoints,84172
eutin_es,wire_length_um,776400
