# a mutant 91 whose start keeps failed rather than clearing it, so the flag
# set by the mutant's reset fails the first iteration; the mutant 91 proof
# must refuse it
/^    end else if (start) begin$/,/^      failed <= 1'b0;$/s/^      failed <= 1'b0;$/      failed <= failed;/
