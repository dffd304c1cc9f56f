create_clock -name clk -period 800 [get_ports clk]
