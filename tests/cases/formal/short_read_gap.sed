# a layer_ctrl whose first read of a layer may be sampled at edge 7, ahead of
# the previous layer's first write-back at edge 9; the ldpc_dec_mutant_28
# proof must refuse it
s/^  localparam logic \[3:0\] READ_GAP = 4'd9;$/  localparam logic [3:0] READ_GAP = 4'd6;/
