# 150 MHz speed grade of the partition: the offset min-sum RTL laid out anew
# in the same outline, pins and SRAM places, at a core period of at most
# 6.666 ns (150 MHz). The 137 MHz limits stay those of ldpc_dec.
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
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_decode_interval_cycles"
max = 3400

# the outline of the 137 MHz partition
[[goal]]
figure = "die_area_um2"
max = 1347552

# the 137 MHz goal of 31.0 mW at the same energy per core cycle:
# 31.0 * 150 / 137 = 33.94 mW, on the bench's first run (test=converge)
[[goal]]
figure = "power_mw"
max = 33.9
