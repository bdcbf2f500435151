rtl/rimd_pkg.sv
rtl/rimd_clock_gate.sv
rtl/rimd_sram_256x32.sv
rtl/rimd_sram_256x128.sv
rtl/rimd_csa_tree.sv
rtl/rimd_lane.sv
rtl/rimd_corr_store.sv
rtl/rimd_corr.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x128.v
tests/unit/rimd_corr_unit_tb.sv
