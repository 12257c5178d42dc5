# the first NAND2 of lane 0 becomes a NOR2 of the same drive and pins
0,/^ *sg13g2_nand2_1 \\g_lane\[0\]\.u_lane\./s/^\( *\)sg13g2_nand2_1\( \\g_lane\[0\]\.u_lane\.\)/\1sg13g2_nor2_1\2/
