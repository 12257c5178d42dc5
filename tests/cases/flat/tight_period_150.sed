s/^create_clock -name clk_core -period 6.666 /create_clock -name clk_core -period 5.0 /
