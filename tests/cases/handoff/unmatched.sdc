create_clock -name clk -period 740.7 [get_ports clk]
set_input_delay -clock clk -max 673.1 [get_ports {bc_valid bc_strobe}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_512x64}]
