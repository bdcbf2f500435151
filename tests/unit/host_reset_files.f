rtl/rimd_sync.sv
rtl/rimd_resets.sv
rtl/rimd_regfile_64x64.sv
rtl/rimd_ahb_port.sv
rtl/rimd_host_regs.sv
rtl/rimd_cfg_handshake.sv
rtl/rimd_status_handshake.sv
rtl/rimd_report_fifo.sv
rtl/rimd_host.sv
tb/models/fakeregfile_64x64.v
tests/unit/rimd_host_reset_tb.sv
