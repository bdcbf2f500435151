create_clock -name clk -period 740.7 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 250
set_input_delay {*}$outside -max $budget [get_ports bc_valid]
