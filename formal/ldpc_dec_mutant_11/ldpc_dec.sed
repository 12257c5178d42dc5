s/^module ldpc_dec #(/module ldpc_dec_mutant #(/
s/^  dec_ctrl u_ctrl (/  dec_ctrl_mutant u_ctrl (/
