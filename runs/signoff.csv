name,figure,value
lfu,bench_credit_stop_cycles,1
lfu,bench_forward_latency_cycles,4
lfu,bench_poison_per_cycle,1
lfu,bench_replay_latency_cycles,3
lfu,bench_rx_gbps,814.4
lfu,bench_six_replay_latency_cycles,7
lfu,bench_tx_gbps,814.3
lfu,cell_area_um2,21326.8
lfu,core_area_um2,51877.4
lfu,die_area_um2,53982.7
lfu,excepted_endpoints,217
lfu,exceptions,21
lfu,hold_slack_ns,0.003222
lfu,max_delays_ns,10.943
lfu,period_ns,0.943
lfu,power_mw,215.506
lfu,setup_slack_ns,0.008337
lfu,synth_cells,141133
lfu,timed_endpoints,87566
lfu,wire_length_um,1.52009e+06
