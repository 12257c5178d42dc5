kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_decode_interval_cycles"
max = 3400

# outline fixed at RTL freeze: 1,473.12 by 914.76 um from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 1347552

# power recovery: at most 31.0 mW (1.1 measured 36.52 mW) on the power run
# that the sign-off takes by default (the bench's first run, test=converge),
# over the locked cases
[[goal]]
figure = "power_mw"
max = 31.0
