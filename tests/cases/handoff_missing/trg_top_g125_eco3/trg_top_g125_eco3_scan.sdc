create_clock -name clk -period 9.259 [get_ports clk]
