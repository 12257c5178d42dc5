s/^module dec_ctrl (/module dec_ctrl_mutant (/
s/^  assign clock_on = start | (state != IDLE);$/  assign clock_on = 1'b0 | (state != IDLE);/
