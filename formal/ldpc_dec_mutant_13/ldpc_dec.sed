s/^module ldpc_dec #(/module ldpc_dec_mutant #(/
s/^  clk_gate u_dec_gate ($/  clk_gate_mutant u_dec_gate (/
