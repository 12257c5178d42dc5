# a partition whose loader runs on the decoder clock, so it loads only while a
# codeword decodes; the mutant of ldpc_dec_mutant_13 keeps that clock running
# between codewords, and its proof must refuse the pair
/^  dec_load u_load ($/,/^  );$/s/^    \.clk           (clk_core),$/    .clk           (dec_clock),/
