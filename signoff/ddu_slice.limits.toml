# ddu_slice: one of the eight hardened slices of the distinct-key deduplicator

kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

# 3% at 1.25 times the peak workload is 2.4% at the workload's own power;
# the slice's share is 0.5%, the top's 1.9%
[limits]
ir_drop_pct = 0.5

# slices route on M1 to M6; M7 belongs to the top, M8 and M9 to power
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
