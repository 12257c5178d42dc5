# a mutant 30 that also loads memory_last_block with 1 on every read, so the
# flag reaches snap_valid while closed_valid is high; the ldpc_dec_mutant_29
# proof must refuse it
s/^      memory_last_block <= address_last_block;$/      memory_last_block <= 1'b1;/
