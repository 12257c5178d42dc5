s/^module layer_ctrl (/module layer_ctrl_mutant (/
s/memory_last_block <= 1'b0;/memory_last_block <= 1'b1;/
