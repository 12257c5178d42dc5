# the locked budgets hold in functional mode; shift mode keeps them, and the
# scan ports take the MAC stream's budget
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# the scan ports carry nothing in functional mode and keep the MAC stream's
# budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# In shift mode the tester drives the scan inputs and the resets, and strobes
# the scan outputs, on the clock of each chain's domain. 4.0 ns leaves the
# port buffer and the wire.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["mac_status[5]", "mac_status[6]", "mac_status[7]"]
reason = "the status word keeps bits 7:5 at zero, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are words, so the two low bits of the byte address are ignored, as the interface specification states"

# Each TopMetal2 strap is fed at both ends, 5 um inside the core edge, as by
# a row of supply pads along the west and east die edges.
[power]
sources.VDD = [
  ["TopMetal2", 15.0, 53.78], ["TopMetal2", 3002.0, 53.78],
  ["TopMetal2", 15.0, 113.78], ["TopMetal2", 3002.0, 113.78],
  ["TopMetal2", 15.0, 173.78], ["TopMetal2", 3002.0, 173.78],
  ["TopMetal2", 15.0, 233.78], ["TopMetal2", 3002.0, 233.78],
  ["TopMetal2", 15.0, 293.78], ["TopMetal2", 3002.0, 293.78],
  ["TopMetal2", 15.0, 353.78], ["TopMetal2", 3002.0, 353.78],
  ["TopMetal2", 15.0, 413.78], ["TopMetal2", 3002.0, 413.78],
  ["TopMetal2", 15.0, 473.78], ["TopMetal2", 3002.0, 473.78],
  ["TopMetal2", 15.0, 533.78], ["TopMetal2", 3002.0, 533.78],
  ["TopMetal2", 15.0, 593.78], ["TopMetal2", 3002.0, 593.78],
  ["TopMetal2", 15.0, 653.78], ["TopMetal2", 3002.0, 653.78],
  ["TopMetal2", 15.0, 713.78], ["TopMetal2", 3002.0, 713.78],
  ["TopMetal2", 15.0, 773.78], ["TopMetal2", 3002.0, 773.78],
  ["TopMetal2", 15.0, 833.78], ["TopMetal2", 3002.0, 833.78],
  ["TopMetal2", 15.0, 893.78], ["TopMetal2", 3002.0, 893.78],
  ["TopMetal2", 15.0, 953.78], ["TopMetal2", 3002.0, 953.78],
  ["TopMetal2", 15.0, 1013.78], ["TopMetal2", 3002.0, 1013.78],
  ["TopMetal2", 15.0, 1073.78], ["TopMetal2", 3002.0, 1073.78],
  ["TopMetal2", 15.0, 1133.78], ["TopMetal2", 3002.0, 1133.78],
  ["TopMetal2", 15.0, 1193.78], ["TopMetal2", 3002.0, 1193.78],
  ["TopMetal2", 15.0, 1253.78], ["TopMetal2", 3002.0, 1253.78],
  ["TopMetal2", 15.0, 1313.78], ["TopMetal2", 3002.0, 1313.78],
  ["TopMetal2", 15.0, 1373.78], ["TopMetal2", 3002.0, 1373.78],
  ["TopMetal2", 15.0, 1433.78], ["TopMetal2", 3002.0, 1433.78],
  ["TopMetal2", 15.0, 1493.78], ["TopMetal2", 3002.0, 1493.78],
  ["TopMetal2", 15.0, 1553.78], ["TopMetal2", 3002.0, 1553.78],
  ["TopMetal2", 15.0, 1613.78], ["TopMetal2", 3002.0, 1613.78],
  ["TopMetal2", 15.0, 1673.78], ["TopMetal2", 3002.0, 1673.78],
  ["TopMetal2", 15.0, 1733.78], ["TopMetal2", 3002.0, 1733.78],
  ["TopMetal2", 15.0, 1793.78], ["TopMetal2", 3002.0, 1793.78],
  ["TopMetal2", 15.0, 1853.78], ["TopMetal2", 3002.0, 1853.78],
  ["TopMetal2", 15.0, 1913.78], ["TopMetal2", 3002.0, 1913.78],
  ["TopMetal2", 15.0, 1973.78], ["TopMetal2", 3002.0, 1973.78],
  ["TopMetal2", 15.0, 2033.78], ["TopMetal2", 3002.0, 2033.78],
  ["TopMetal2", 15.0, 2093.78], ["TopMetal2", 3002.0, 2093.78],
  ["TopMetal2", 15.0, 2153.78], ["TopMetal2", 3002.0, 2153.78]
]
sources.VSS = [
  ["TopMetal2", 15.0, 23.78], ["TopMetal2", 3002.0, 23.78],
  ["TopMetal2", 15.0, 83.78], ["TopMetal2", 3002.0, 83.78],
  ["TopMetal2", 15.0, 143.78], ["TopMetal2", 3002.0, 143.78],
  ["TopMetal2", 15.0, 203.78], ["TopMetal2", 3002.0, 203.78],
  ["TopMetal2", 15.0, 263.78], ["TopMetal2", 3002.0, 263.78],
  ["TopMetal2", 15.0, 323.78], ["TopMetal2", 3002.0, 323.78],
  ["TopMetal2", 15.0, 383.78], ["TopMetal2", 3002.0, 383.78],
  ["TopMetal2", 15.0, 443.78], ["TopMetal2", 3002.0, 443.78],
  ["TopMetal2", 15.0, 503.78], ["TopMetal2", 3002.0, 503.78],
  ["TopMetal2", 15.0, 563.78], ["TopMetal2", 3002.0, 563.78],
  ["TopMetal2", 15.0, 623.78], ["TopMetal2", 3002.0, 623.78],
  ["TopMetal2", 15.0, 683.78], ["TopMetal2", 3002.0, 683.78],
  ["TopMetal2", 15.0, 743.78], ["TopMetal2", 3002.0, 743.78],
  ["TopMetal2", 15.0, 803.78], ["TopMetal2", 3002.0, 803.78],
  ["TopMetal2", 15.0, 863.78], ["TopMetal2", 3002.0, 863.78],
  ["TopMetal2", 15.0, 923.78], ["TopMetal2", 3002.0, 923.78],
  ["TopMetal2", 15.0, 983.78], ["TopMetal2", 3002.0, 983.78],
  ["TopMetal2", 15.0, 1043.78], ["TopMetal2", 3002.0, 1043.78],
  ["TopMetal2", 15.0, 1103.78], ["TopMetal2", 3002.0, 1103.78],
  ["TopMetal2", 15.0, 1163.78], ["TopMetal2", 3002.0, 1163.78],
  ["TopMetal2", 15.0, 1223.78], ["TopMetal2", 3002.0, 1223.78],
  ["TopMetal2", 15.0, 1283.78], ["TopMetal2", 3002.0, 1283.78],
  ["TopMetal2", 15.0, 1343.78], ["TopMetal2", 3002.0, 1343.78],
  ["TopMetal2", 15.0, 1403.78], ["TopMetal2", 3002.0, 1403.78],
  ["TopMetal2", 15.0, 1463.78], ["TopMetal2", 3002.0, 1463.78],
  ["TopMetal2", 15.0, 1523.78], ["TopMetal2", 3002.0, 1523.78],
  ["TopMetal2", 15.0, 1583.78], ["TopMetal2", 3002.0, 1583.78],
  ["TopMetal2", 15.0, 1643.78], ["TopMetal2", 3002.0, 1643.78],
  ["TopMetal2", 15.0, 1703.78], ["TopMetal2", 3002.0, 1703.78],
  ["TopMetal2", 15.0, 1763.78], ["TopMetal2", 3002.0, 1763.78],
  ["TopMetal2", 15.0, 1823.78], ["TopMetal2", 3002.0, 1823.78],
  ["TopMetal2", 15.0, 1883.78], ["TopMetal2", 3002.0, 1883.78],
  ["TopMetal2", 15.0, 1943.78], ["TopMetal2", 3002.0, 1943.78],
  ["TopMetal2", 15.0, 2003.78], ["TopMetal2", 3002.0, 2003.78],
  ["TopMetal2", 15.0, 2063.78], ["TopMetal2", 3002.0, 2063.78],
  ["TopMetal2", 15.0, 2123.78], ["TopMetal2", 3002.0, 2123.78]
]

# synchronizers

[[crossing]]
scheme = "synchroniser"
from = ["u_llr_fifo.wr_gray", "u_llr_fifo.rd_gray"]
reason = "LLR FIFO pointers in Gray code, so that one bit changes at each push or pop"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_cfg_sync.u_fe_send.toggle", "u_cfg_sync.u_core_send.toggle",
  "u_stat_sync.u_counter_send.toggle", "u_stat_sync.u_running_send.toggle",
  "u_cfg_sync.u_fe_receive.ack_toggle", "u_cfg_sync.u_core_receive.ack_toggle",
  "u_stat_sync.u_counter_receive.ack_toggle", "u_stat_sync.u_running_receive.ack_toggle",
]
reason = "handshake toggle and its acknowledge, each a single level that changes once a transfer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_llr_fifo.u_wr_reset.request", "u_llr_fifo.u_rd_reset.request",
  "u_cfg_sync.u_fe_send.u_reset.request", "u_cfg_sync.u_fe_receive.u_reset.request",
  "u_cfg_sync.u_core_send.u_reset.request", "u_cfg_sync.u_core_receive.u_reset.request",
  "u_stat_sync.u_counter_send.u_reset.request", "u_stat_sync.u_counter_receive.u_reset.request",
  "u_stat_sync.u_running_send.u_reset.request", "u_stat_sync.u_running_receive.u_reset.request",
  "u_llr_fifo.u_wr_reset.u_request_sync.stage2", "u_llr_fifo.u_rd_reset.u_request_sync.stage2",
  "u_cfg_sync.u_fe_send.u_reset.u_request_sync.stage2", "u_cfg_sync.u_fe_receive.u_reset.u_request_sync.stage2",
  "u_cfg_sync.u_core_send.u_reset.u_request_sync.stage2", "u_cfg_sync.u_core_receive.u_reset.u_request_sync.stage2",
  "u_stat_sync.u_counter_send.u_reset.u_request_sync.stage2", "u_stat_sync.u_counter_receive.u_reset.u_request_sync.stage2",
  "u_stat_sync.u_running_send.u_reset.u_request_sync.stage2", "u_stat_sync.u_running_receive.u_reset.u_request_sync.stage2",
]
reason = "reset request of one side of a crossing and its echo back, single levels that sequence the reset of the other side"

# held words

[[crossing]]
scheme = "qualified"
from = ["u_llr_fifo.entries"]
to = ["u_llr_fifo.rd_data"]
reason = "a FIFO word is written before the write pointer that covers it leaves its domain, and is read only once the synchronized pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.u_fe_send.held", "u_cfg_sync.u_core_send.held", "u_stat_sync.u_counter_send.held", "u_stat_sync.u_running_send.held"]
to = ["u_cfg_sync.u_fe_receive.data", "u_cfg_sync.u_core_receive.data", "u_stat_sync.u_counter_receive.data", "u_stat_sync.u_running_receive.data"]
reason = "the word is held from the toggle until the acknowledge returns, and the receiver loads it only when its synchronized toggle changes"

# resets

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset input is asserted and released through the two-flop synchronizer of its own domain"
