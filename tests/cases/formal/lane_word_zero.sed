# a cn_lane whose lane 2 loads prefetch bit 0 of row group 0 under check_load
# word 0 rather than word 1; the lanes check of mutant 2 must refuse it
s/^        if (rst | check_load\[5 \* g + (20 \* LANE + i) \/ 32\]) begin$/        if (rst | check_load[(LANE == 2 \&\& g == 0 \&\& i == 0) ? 0 : 5 * g + (20 * LANE + i) \/ 32]) begin/
