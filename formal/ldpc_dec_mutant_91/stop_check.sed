s/^module stop_check (/module stop_check_mutant (/
0,/^      failed <= 1'b0;$/s//      failed <= 1'b1;/
