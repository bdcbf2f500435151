set shift_period 10000.0

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test ports
# Shift holds scan_en high, so every scan flip-flop takes SI and every clock
# gate is open, and the tester holds test_mode high throughout.
set_case_analysis 1 [get_ports scan_en]
# test_mode high: see scan_en above
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register-file views are typical only, so they carry a wider derate
# that stands for the missing slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
# late side of the typical-only views, as above
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# port groups
set stream_inputs [get_ports {smp_valid smp_data[*] smp_antenna[*] smp_symbol[*] smp_last seq_tvalid seq_tdata[*] seq_tdest[*] seq_tlast}]
set stream_outputs [get_ports {smp_ready seq_tready}]
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set reset_inputs [get_ports {rst_n hresetn}]
# The last chain holds the hclk flip-flops, every other one clk flip-flops.
set chains [llength [get_ports {scan_in[*]}]]
set hclk_chain [expr {$chains - 1}]
set clk_chains {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend clk_chains $chain
}
set scan_clk_inputs [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set scan_clk_outputs [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set scan_hclk_inputs [get_ports [format {scan_in[%d]} $hclk_chain]]
set scan_hclk_outputs [get_ports [format {scan_out[%d]} $hclk_chain]]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $host_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[*] scan_en test_mode}]
set_load 4 $stream_outputs
set_load 8 $host_outputs
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# clk: scan chains and streams
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $scan_clk_inputs
set_input_delay {*}$outside -min 0 $scan_clk_inputs
set_output_delay {*}$outside -max 2000 $scan_clk_outputs
set_output_delay {*}$outside -min 0 $scan_clk_outputs
set_input_delay {*}$outside -max 300 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# hclk: last scan chain, AHB-Lite and interrupt
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 2000 $scan_hclk_inputs
set_input_delay {*}$outside -min 0 $scan_hclk_inputs
set_output_delay {*}$outside -max 2000 $scan_hclk_outputs
set_output_delay {*}$outside -min 0 $scan_hclk_outputs
set_input_delay {*}$outside -max 1000 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 1000 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# resets
# rst_n and hresetn are asynchronous and enter two-flip-flop synchronizers at
# the west end. The bound is the functional one, since the wires are the same.
set_max_delay -ignore_clock_latency 740.7 -from $reset_inputs
# reset pins have no hold relation to either clock
set_false_path -hold -from $reset_inputs

# clk and hclk crossings
# The functional crossings keep their functional bound of one core period: the
# clocks stay asynchronous in shift, and the chains never cross between them.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks clk] -to [get_clocks hclk]
# the two clocks have no phase relation, so there is no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# configuration, read pointer and host reset copy into clk, as above
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks hclk] -to [get_clocks clk]
# no phase relation, as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
