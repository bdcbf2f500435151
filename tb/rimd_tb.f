rtl/rimd_pkg.sv
rtl/rimd_bus_pkg.sv
rtl/rimd_ahb_port.sv
rtl/rimd_cfg_handshake.sv
rtl/rimd_channel.sv
rtl/rimd_channel_mid.sv
rtl/rimd_channel_stage.sv
rtl/rimd_clock_gate.sv
rtl/rimd_corr.sv
rtl/rimd_corr_store.sv
rtl/rimd_csa_tree.sv
rtl/rimd_decision.sv
rtl/rimd_drain_rx.sv
rtl/rimd_floor_bank.sv
rtl/rimd_floor_divider.sv
rtl/rimd_host.sv
rtl/rimd_host_regs.sv
rtl/rimd_ingress.sv
rtl/rimd_lane.sv
rtl/rimd_peak_list.sv
rtl/rimd_regfile_64x64.sv
rtl/rimd_report_fifo.sv
rtl/rimd_resets.sv
rtl/rimd_seq_loader.sv
rtl/rimd_sequencer.sv
rtl/rimd_sram_256x128.sv
rtl/rimd_sram_256x256.sv
rtl/rimd_sram_256x32.sv
rtl/rimd_status_handshake.sv
rtl/rimd_symbol_buffer.sv
rtl/rimd_sync.sv
rtl/rimd_top.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_256x256.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x128.v
tb/models/fakeregfile_64x64.v
tb/rimd_tb.sv
