set clk_period 740.7
set hclk_period 2222.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test ports
# scan_en and test_mode are tied low in functional operation, which holds the
# scan muxes and the test pins of the clock gates in their functional state.
set_case_analysis 0 [get_ports scan_en]
# test_mode low: see scan_en above
set_case_analysis 0 [get_ports test_mode]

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
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $host_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
set_load 4 $stream_outputs
set_load 8 $host_outputs
set_load 4 $scan_outputs

source /opt/signoff/sdc.tcl

# clk: sample and sequence streams
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# hclk: AHB-Lite and interrupt
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1000 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 1000 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# scan chains
# Scan data is ignored while scan_en is held low, and scan_out only repeats the
# last flip-flop of each chain. The shift mode times both against its port
# budgets, so here they keep only a bound of one shift period.
set_max_delay -ignore_clock_latency 10000 -from $scan_inputs
# scan_in has no hold relation in functional operation, as above
set_false_path -hold -from $scan_inputs
# scan_out in functional operation, as above
set_max_delay -ignore_clock_latency 10000 -to $scan_outputs
# scan_out has no hold relation in functional operation, as above
set_false_path -hold -to $scan_outputs

# resets
# rst_n and hresetn are asynchronous and enter two-flip-flop synchronizers at
# the west end. The bound keeps each pin's wire to one core period.
set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs
# reset pins have no hold relation to either clock
set_false_path -hold -from $reset_inputs

# clk and hclk crossings
# The status handshake, the report FIFO write pointer and the core reset copy
# cross from clk into two-flip-flop synchronizers under hclk. One core period
# keeps Gray pointer bits within one period of each other and has the held
# status words settled before their toggle is seen.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# the two clocks have no phase relation, so there is no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The configuration handshake, the report FIFO read pointer and the host reset
# copy cross from hclk into synchronizers under clk, with the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# no phase relation, as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# correlator partitions
# The partitions are hardened and timed by their own views. Their port budgets
# follow from the hop between a channel register and the partition pin. The
# channel registers stay in a band over their partition's width and the pins
# lie within 40 um of the partition centre, so a hop is at most 120 um, about
# 65 ps on M4 and M5 with one repeater. An input takes the channel register's
# clock-to-output (110 ps with derate), the hop and 30 ps of skew left between
# the channel registers and the early-driven partition clock: 205 ps. An output
# takes the hop, the channel register's setup (30 ps) and the same skew: 125 ps.
# The partition's input and output delays are therefore 250 ps against its mean
# clock arrival, which leaves it 465 ps inside.
