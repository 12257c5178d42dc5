# a mutant 29 that also loads memory_last_block with 1 on every read, so the
# flag reaches snap_valid while closed_valid is high; the mutant 29 proof must
# refuse it
s/^      memory_last_block <= address_last_block;$/      memory_last_block <= 1'b1;/
