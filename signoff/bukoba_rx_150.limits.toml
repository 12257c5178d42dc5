# 150 MHz speed grade of the receiver: the top laid out anew on the views of
# the 150 MHz partition, in the same outline and pins. clk_fe and clk_apb and
# every port budget are those of the 137 MHz receiver; the crossings are
# bounded to one core period.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.666

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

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

# the 137 MHz goal of 138.0 mW at the same energy per core cycle:
# 138.0 * 150 / 137 = 151.09 mW, the four partitions included, on the
# bench's workload run
[[goal]]
figure = "power_mw"
max = 151.0
