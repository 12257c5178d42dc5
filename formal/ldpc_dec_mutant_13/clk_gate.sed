s/^module clk_gate (/module clk_gate_mutant (/
s/^    \.SCE  (scan_en),$/    .SCE  (1'b1),/
