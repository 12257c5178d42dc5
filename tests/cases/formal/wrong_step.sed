# a check_ctrl that fetches every other row-state word, which the mutant 2
# proof must refuse
s/^module check_ctrl #(/module check_ctrl_mutant #(/
s/fetch_word <= fetch_word + 4'd1;/fetch_word <= fetch_word + 4'd2;/
