s/^\( *- u_post0\.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N /\1 FS /
