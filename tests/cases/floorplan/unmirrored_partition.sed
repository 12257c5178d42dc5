s/^\( *- u_dec1 ldpc_dec + FIXED ( [0-9]* [0-9]* )\) FN /\1 N /
