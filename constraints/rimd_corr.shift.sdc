set clk_period 10000.0

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test ports
# Shift holds scan_en high, which selects the chain at every scan mux and
# opens every clock gate through its test enable, and test_mode high.
set_case_analysis 1 [get_ports scan_en]
# test_mode high: see scan_en above
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry a wider derate that stands for
# the missing slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
# late side of the typical-only views, as above
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# port groups
set broadcast_inputs [get_ports {bc_*}]
set load_inputs [get_ports {ld_*}]
set config_inputs [get_ports {cfg_* part_id[*]}]
set drain_inputs [get_ports {dr_credit}]
set drain_outputs [get_ports {dr_valid dr_kind dr_cand[*] dr_pos[*] dr_value[*] dr_progress[*] dr_busy}]
set reset_inputs [get_ports {rst_n}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [concat $broadcast_inputs $load_inputs $config_inputs $drain_inputs $reset_inputs $scan_inputs]
set data_outputs [concat $drain_outputs $scan_outputs]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 $data_outputs

source /opt/signoff/sdc.tcl

# clk: every partition port
# Each port is registered on both sides of the boundary: in the partition at
# the pin and in the top's channel strip above it. The top drives the clk pin
# early by the partition's insertion delay, so both registers see the same
# arrival. 250 ps covers the channel register's clock-to-output (about 105 ps
# at SS) and up to 60 um of buffered wire from the strip to the north edge,
# and leaves about 465 ps inside the partition for the pin register's path.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 250 $data_inputs
set_input_delay {*}$outside -min 0 [concat $reset_inputs $scan_inputs]
# Every other input leaves a channel register of the top, whose clock-to-output
# at FF under the early derate is over 20 ps, so no earlier change reaches the
# pin. The top times that hop against this partition's timing view.
set_input_delay {*}$outside -min 20 [concat $broadcast_inputs $load_inputs $config_inputs $drain_inputs]
set_output_delay {*}$outside -max 250 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
