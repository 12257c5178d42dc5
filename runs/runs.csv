run,date,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
ldpc_dec_synth,2026-12-23,ldpc_dec,synth,d06d9c8,0.100,,,,,666418,17221
ldpc_dec_place_10_chains,2026-12-23,ldpc_dec,place,8a819a5,1.219,0.000,,1,,758811,
ldpc_dec_place_16_chains,2026-12-23,ldpc_dec,place,a82335e,1.120,0.000,,1,,759542,20431
bukoba_rx_synth,2026-12-23,bukoba_rx,synth,b244789,,,,,,3315563,10681
bukoba_rx_place,2026-12-23,bukoba_rx,place,ddf0396,0.271,0.000,,1,,5684782,12224
bukoba_rx_rtl_timing,2026-12-23,bukoba_rx,place,33072e4,0.426,0.000,,,,,
ldpc_dec_route_1,2026-12-23,ldpc_dec,route,b38c773,1.741,0.000,0.035,0,0,778229,21771
ldpc_dec_signoff_1,2026-12-23,ldpc_dec,signoff,b38c773,1.737,0.000,0.030,0,0,778229,21771
ldpc_dec_route_2,2026-12-23,ldpc_dec,route,9b99072,1.762,0.000,0.062,0,0,778307,21801
ldpc_dec_signoff_2,2026-12-23,ldpc_dec,signoff,9b99072,1.760,0.000,0.058,0,0,778307,21801
bukoba_rx_route_1,2026-12-24,bukoba_rx,route,37feb73,0.654,0.000,0.042,0,0,5737922,14389
bukoba_rx_signoff_1,2026-12-24,bukoba_rx,signoff,37feb73,0.285,0.000,0.060,0,0,5737922,14389
bukoba_rx_route_2,2026-12-24,bukoba_rx,route,f42b4c9,0.671,0.000,0.069,0,0,5737463,14324
bukoba_rx_signoff_2,2026-12-24,bukoba_rx,signoff,f42b4c9,0.229,0.000,0.067,0,0,5737463,14324
bukoba_rx_route_3,2026-12-24,bukoba_rx,route,d51f0fe,0.673,0.000,0.090,0,0,5734941,
bukoba_rx_flat_1,2026-12-24,bukoba_rx,flat,d51f0fe,0.113,0.000,0.079,,,,
bukoba_rx_route_4,2026-12-24,bukoba_rx,route,b18cc95,0.731,0.000,0.089,0,0,5735590,14008
bukoba_rx_signoff_5,2026-12-24,bukoba_rx,signoff,b18cc95,0.031,0.000,0.083,0,0,5735590,14008
bukoba_rx_flat_2,2026-12-24,bukoba_rx,flat,b18cc95,0.127,0.000,0.079,,,,
bukoba_rx_signoff_6,2026-12-24,bukoba_rx,signoff,b18cc95,0.031,0.000,0.083,0,0,5735590,14008
make_signoff_clean,2026-12-24,bukoba_rx,signoff,0072245,0.711,0.000,0.079,0,0,,
ldpc_dec_m5_spares,2026-12-24,ldpc_dec,signoff,cea5634,0.861,0.000,0.065,0,0,494272,17269
bukoba_rx_shift_by_chain,2026-12-24,bukoba_rx,signoff,5127fea,0.727,0.000,0.056,0,0,247196,10636
ldpc_dec_eco,2026-12-24,ldpc_dec,eco,6331102,0.919,0.000,0.074,0,0,,17140
make_signoff_clean_ldpc_dec,2026-12-24,ldpc_dec,signoff,ac9d7cf,0.861,0.000,0.065,0,0,494272,17269
make_signoff_clean_bukoba_rx,2026-12-24,bukoba_rx,signoff,ac9d7cf,0.727,0.000,0.056,0,0,247196,10636
make_signoff_clean_ldpc_dec_eco,2026-12-24,ldpc_dec,signoff,ac9d7cf,0.861,0.000,0.065,0,0,493272,17137
make_signoff_clean_bukoba_rx_eco,2026-12-24,bukoba_rx,signoff,ac9d7cf,0.727,0.000,0.056,0,0,247196,10636
ldpc_dec_eco_metal_fixed,2026-12-24,ldpc_dec,eco,de95f8b,0.897,0.000,0.029,0,0,,17137
make_signoff_clean_1_1_ldpc_dec,2026-12-24,ldpc_dec,signoff,de95f8b,0.888,0.000,0.020,0,0,504470,17269
make_signoff_clean_1_1_bukoba_rx,2026-12-24,bukoba_rx,signoff,de95f8b,0.623,0.000,0.063,0,0,249661,10656
make_signoff_clean_1_1_ldpc_dec_eco,2026-12-24,ldpc_dec,signoff,de95f8b,0.846,0.000,0.021,0,0,504470,17137
make_signoff_clean_1_1_bukoba_rx_eco,2026-12-24,bukoba_rx,signoff,de95f8b,0.623,0.000,0.063,0,0,249661,10656
make_signoff_clean_1_2_ldpc_dec,2026-12-24,ldpc_dec,signoff,203eb91,0.618,0.000,0.059,0,0,524367,20398
make_signoff_clean_1_2_bukoba_rx,2026-12-24,bukoba_rx,signoff,203eb91,0.495,0.000,0.017,0,0,244387,10586
make_signoff_clean_1_2_ldpc_dec_eco,2026-12-25,ldpc_dec,signoff,45ef7db,0.611,0.000,0.059,0,0,524367,20319
make_signoff_clean_1_2_bukoba_rx_eco,2026-12-25,bukoba_rx,signoff,45ef7db,0.495,0.000,0.017,0,0,244387,10586
make_signoff_clean_1_3_ldpc_dec,2026-12-25,ldpc_dec,signoff,2a7249d,0.618,0.000,0.059,0,0,524367,20398
make_signoff_clean_1_3_bukoba_rx,2026-12-25,bukoba_rx,signoff,2a7249d,0.495,0.000,0.017,0,0,244387,10586
make_signoff_clean_1_3_ldpc_dec_eco,2026-12-25,ldpc_dec,signoff,2a7249d,0.611,0.000,0.059,0,0,524367,20319
make_signoff_clean_1_3_bukoba_rx_eco,2026-12-25,bukoba_rx,signoff,2a7249d,0.495,0.000,0.017,0,0,244387,10586
make_signoff_clean_1_4_ldpc_dec,2026-12-25,ldpc_dec,signoff,fb6a0f2,0.772,0.000,0.067,0,0,509249,18999
make_signoff_clean_1_4_bukoba_rx,2026-12-25,bukoba_rx,signoff,fb6a0f2,0.712,0.000,0.023,0,0,241684,10566
make_signoff_clean_1_4_ldpc_dec_eco,2026-12-25,ldpc_dec,signoff,fb6a0f2,0.772,0.000,0.067,0,0,509249,18924
make_signoff_clean_1_4_bukoba_rx_eco,2026-12-25,bukoba_rx,signoff,fb6a0f2,0.712,0.000,0.023,0,0,241684,10566
make_signoff_clean_1_5_ldpc_dec,2026-12-25,ldpc_dec,signoff,948125b,0.677,0.000,0.052,0,0,501500,18999
make_signoff_clean_1_5_bukoba_rx,2026-12-25,bukoba_rx,signoff,948125b,0.213,0.000,0.016,0,0,243373,10555
make_signoff_clean_1_5_ldpc_dec_eco,2026-12-25,ldpc_dec,signoff,948125b,0.678,0.000,0.053,0,0,501500,18924
make_signoff_clean_1_5_bukoba_rx_eco,2026-12-25,bukoba_rx,signoff,948125b,0.213,0.000,0.016,0,0,243373,10555
make_signoff_clean_1_6_ldpc_dec_150,2026-12-25,ldpc_dec,signoff,60a73af,0.617,0.000,0.065,0,0,504207,18950
make_signoff_clean_1_6_bukoba_rx_150,2026-12-25,bukoba_rx,signoff,60a73af,0.641,0.000,0.079,0,0,245133,10655
make_signoff_clean_1_7_bukoba_rx,2026-12-25,bukoba_rx,signoff,01f69d4,0.476,0.000,0.083,0,0,244394,10555
make_signoff_clean_1_7_bukoba_rx_eco,2026-12-25,bukoba_rx,signoff,01f69d4,0.476,0.000,0.083,0,0,244394,10555
make_signoff_clean_1_10_ldpc_dec,2026-12-25,ldpc_dec,signoff,249ebe8,0.677,0.000,0.052,0,0,501500,18999
make_signoff_clean_1_10_bukoba_rx,2026-12-25,bukoba_rx,signoff,249ebe8,0.476,0.000,0.083,0,0,244394,10555
make_signoff_clean_1_10_ldpc_dec_eco,2026-12-25,ldpc_dec,signoff,249ebe8,0.678,0.000,0.053,0,0,501500,18924
make_signoff_clean_1_10_bukoba_rx_eco,2026-12-25,bukoba_rx,signoff,249ebe8,0.476,0.000,0.083,0,0,244394,10555
make_signoff_clean_1_10_ldpc_dec_150,2026-12-25,ldpc_dec,signoff,249ebe8,0.617,0.000,0.065,0,0,504207,18950
make_signoff_clean_1_10_bukoba_rx_150,2026-12-25,bukoba_rx,signoff,249ebe8,0.641,0.000,0.079,0,0,245133,10655
make_signoff_clean_1_11_ldpc_dec,2026-12-26,ldpc_dec,signoff,fb78f66,0.817,0.000,0.053,0,0,521740,20988
make_signoff_clean_1_11_bukoba_rx,2026-12-26,bukoba_rx,signoff,fb78f66,0.849,0.000,0.075,0,0,242964,10614
make_signoff_clean_1_11_ldpc_dec_eco,2026-12-26,ldpc_dec,signoff,fb78f66,0.816,0.000,0.053,0,0,521740,20910
make_signoff_clean_1_11_bukoba_rx_eco,2026-12-26,bukoba_rx,signoff,fb78f66,0.849,0.000,0.075,0,0,242964,10614
make_signoff_clean_1_11_ldpc_dec_150_first,2026-12-26,ldpc_dec,signoff,fb78f66,0.832,0.000,0.041,0,0,520952,20901
make_signoff_clean_1_11_bukoba_rx_150_first,2026-12-26,bukoba_rx,signoff,fb78f66,0.434,0.000,0.067,0,0,246060,10667
make_signoff_clean_1_11_ldpc_dec_150,2026-12-26,ldpc_dec,signoff,c4e093f,0.458,0.000,0.022,0,0,519454,20901
make_signoff_clean_1_11_bukoba_rx_150,2026-12-26,bukoba_rx,signoff,c4e093f,0.127,0.000,0.090,0,0,245982,10620
