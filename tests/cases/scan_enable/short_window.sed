s/^\(create_clock -name clk_[a-z]* -period \)40\.0 /\14.0 /
