s/^create_clock -name clk -period 1250.0000 /create_clock -name clk -period 1000.0000 /
