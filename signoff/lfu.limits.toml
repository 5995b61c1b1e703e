# Link failover unit: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every macro active for IR analysis
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# Clocks: functional rate, then scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode, by interface
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["adp_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["reg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift: the tester's 4 ns of the 10 ns cycle on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, in every mode
[[timing.port]]
name = ["fab_*"]
load_ff = 10.0

[[timing.port]]
name = ["adp_*"]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, one beat per module per cycle each way
[[goal]]
figure = "bench_tx_gbps"
min = 814.0

[[goal]]
figure = "bench_rx_gbps"
min = 814.0

[[goal]]
figure = "bench_min_poison_per_cycle"
min = 1.0

# Latencies, worst over every run
[[goal]]
figure = "bench_max_forward_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_replay_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_credit_stop_cycles"
max = 1

# Outline frozen at RTL freeze: die 326.16 x 165.51 um, 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53983.0
