# half of the 7.299 ns core period on each side of the boundary

[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_max_iter*"
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "llr_*"
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10
