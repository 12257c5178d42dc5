s/^\( *- u_dec_gate\.u_cell \)sg13g2_slgcp_1 /\1sg13g2_slgcp_9 /
