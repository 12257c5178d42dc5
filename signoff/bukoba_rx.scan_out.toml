# The 137 MHz functional constraints count every scan output against
# clk_core, so the outputs of the clk_fe and clk_apb chains are crossings.
# The 150 MHz grade counts each against its chain's clock and has none.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "a scan output carries its chain's last flop, which only the tester reads and only in shift mode, where one clock drives every chain"
