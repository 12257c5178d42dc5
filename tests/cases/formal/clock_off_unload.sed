# a dec_ctrl whose decoder clock stops when the decode ends, so the read
# capture registers hold still while a result is unloaded and every result
# beat repeats one word; the ldpc_dec_mutant_11 proof must refuse it
s/^module dec_ctrl (/module dec_ctrl_mutant (/
s/^  assign clock_on = start | (state != IDLE);$/  assign clock_on = start | (state == DECODE);/
