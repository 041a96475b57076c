# ddu_top: the distinct-key deduplicator with its eight slices

kind = "block"
kit = "asap7"

# planned 88,000 cells of the top's own, as corrected from trial synthesis
# (16-entry ingress and output queues); the ceiling is twice that
cells = 176000

# 3% at 1.25 times the peak workload is 2.4% at the workload's own power;
# the top's share is 1.9%, the slice's 0.5%
[limits]
ir_drop_pct = 1.9

# the top routes on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional: 900 MHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# configuration ring clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# stream ports: the column scan unit abuts the input, the aggregation
# unit sits across the die from the output
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.555]

# configuration ring ports: 45% of the ring period
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# sustained throughput, keys per cycle, uniform new keys
[[goal]]
figure = "bench_uniform_keys_per_cycle"
min = 4.0

# throughput, keys per cycle, one key carrying half the traffic
[[goal]]
figure = "bench_hot_keys_per_cycle"
min = 3.0

# longest miss latency without contention, core cycles
[[goal]]
figure = "bench_miss_latency_cycles"
max = 14

# die outline at RTL freeze: square slices at 54% routed utilization in two
# rows of four, the 4.5 P7 spine between them, 2:1, with 2% for the spine
[[goal]]
figure = "die_area_um2"
max = 220000
