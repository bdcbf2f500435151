set clk_period 740.7
create_clock -name clk -period $clk_period [get_ports clk]
