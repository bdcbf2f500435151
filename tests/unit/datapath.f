rtl/rimd_pkg.sv
rtl/rimd_bus_pkg.sv
rtl/rimd_sync.sv
rtl/rimd_resets.sv
rtl/rimd_clock_gate.sv
rtl/rimd_sram_256x256.sv
rtl/rimd_ingress.sv
rtl/rimd_symbol_buffer.sv
rtl/rimd_sequencer.sv
rtl/rimd_seq_loader.sv
rtl/rimd_channel_stage.sv
rtl/rimd_channel_mid.sv
rtl/rimd_channel.sv
rtl/rimd_drain_rx.sv
rtl/rimd_top.sv
tb/models/fakeram7_256x256.v
tb/models/ICGx1_ASAP7_75t_R.v
tests/unit/datapath_host_model.sv
tests/unit/datapath_decision_model.sv
tests/unit/datapath_corr_model.sv
tests/unit/rimd_datapath_tb.sv
