s/^module check_ctrl #(/module check_ctrl_mutant #(/
s/check_load\[n\] = fetch_valid_capture & (fetch_word_capture == 4'(n));/check_load[n] = 1'b1 \& (fetch_word_capture == 4'(n));/
