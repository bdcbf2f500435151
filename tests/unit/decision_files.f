rtl/rimd_pkg.sv
rtl/rimd_clock_gate.sv
rtl/rimd_drain_rx.sv
rtl/rimd_floor_divider.sv
rtl/rimd_floor_bank.sv
rtl/rimd_peak_list.sv
rtl/rimd_decision.sv
tb/models/ICGx1_ASAP7_75t_R.v
tests/unit/rimd_decision_unit_tb.sv
