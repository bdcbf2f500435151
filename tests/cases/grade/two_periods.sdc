set clk_period 740.7
set clk_period 700.0
create_clock -name clk -period $clk_period [get_ports clk]
