# a mutant ldpc_dec that also opens the loader's clock gate, behind which the
# beat buffer has no load condition of its own; the ldpc_dec_mutant_13 proof
# must refuse it
s/^    \.scan_en       (scan_en),$/    .scan_en       (1'b1),/
