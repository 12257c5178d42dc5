# The 150 MHz grade gives every functional port half of the 6.666 ns core
# period on each side of the boundary. In shift mode every port gets half of
# the 40 ns shift period, as at 137 MHz.

[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"

# reset and configuration
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_max_iter*"
modes = ["func"]
input_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 10

# llr and result links
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 10

# The scan ports carry nothing in functional mode but stay timed. Their top
# side is a die-edge wire and a buffer behind the top's own 2.9 ns port
# budget, and their partition side is one flop and a buffer at the pin. The
# top's side took at most 3.66 ns at 137 MHz, so the top takes 4.3 ns and the
# partition the other 2.366 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# In shift mode the tester drives the resets and the scan ports on the shift
# clock, and the reset reaches the pin through the top's bypass, so every
# port takes half of the 40 ns period.
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_max_iter*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
