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
# budget, which the top's repair does not bound, and their partition side is
# one flop and a buffer at the pin. In the grade's top the top's side took up
# to 4.43 ns and the partition's up to 1.65 ns, so the top takes 4.6 ns and
# the partition the other 2.066 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 4.6]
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
