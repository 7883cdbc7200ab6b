create_clock -name clk -period 0.709 [get_ports clk]
