kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.299

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 8.012
uncertainty_ns = [0.05, 0.2404]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_cycles_per_codeword"
max = 850

# power recovery: at most 138.0 mW, the four partitions included (1.1
# measured 161.64 mW) on the bench's workload run over the locked cases
[[goal]]
figure = "power_mw"
max = 138.0
