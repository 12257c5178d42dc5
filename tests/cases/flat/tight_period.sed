s/^create_clock -name clk_core -period 7.299 /create_clock -name clk_core -period 5.0 /
