name,figure,value
lfu,bench_credit_stop_cycles,1
lfu,bench_forward_latency_cycles,4
lfu,bench_poison_per_cycle,1
lfu,bench_replay_latency_cycles,3
lfu,bench_rx_gbps,814.4
lfu,bench_six_replay_latency_cycles,7
lfu,bench_tx_gbps,814.3
lfu,cell_area_um2,21457.4
lfu,core_area_um2,51877.4
lfu,die_area_um2,53982.7
lfu,excepted_endpoints,205
lfu,exceptions,21
lfu,hold_slack_ns,0.005694
lfu,max_delays_ns,10.943
lfu,period_ns,0.943
lfu,power_mw,216.227
lfu,setup_slack_ns,0.00917
lfu,synth_cells,141483
lfu,timed_endpoints,87554
lfu,wire_length_um,1.55554e+06
