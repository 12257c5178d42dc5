s/^module layer_ctrl (/module layer_ctrl_mutant (/
s/^               & ~((word == 2'd0) & (|(pending & (24'd1 << column))))$/               \& 1'b1/
