create_clock -name clk -period 1.111 [get_ports clk]
