{
  "top": "rimd_top",
  "files": [
    "rtl/rimd_pkg.sv",
    "rtl/rimd_bus_pkg.sv",
    "rtl/rimd_ahb_port.sv",
    "rtl/rimd_cfg_handshake.sv",
    "rtl/rimd_channel.sv",
    "rtl/rimd_channel_mid.sv",
    "rtl/rimd_channel_stage.sv",
    "rtl/rimd_clock_gate.sv",
    "rtl/rimd_corr.sv",
    "rtl/rimd_corr_store.sv",
    "rtl/rimd_csa_tree.sv",
    "rtl/rimd_decision.sv",
    "rtl/rimd_drain_rx.sv",
    "rtl/rimd_floor_bank.sv",
    "rtl/rimd_floor_divider.sv",
    "rtl/rimd_host.sv",
    "rtl/rimd_host_regs.sv",
    "rtl/rimd_ingress.sv",
    "rtl/rimd_lane.sv",
    "rtl/rimd_peak_list.sv",
    "rtl/rimd_regfile_64x64.sv",
    "rtl/rimd_report_fifo.sv",
    "rtl/rimd_resets.sv",
    "rtl/rimd_seq_loader.sv",
    "rtl/rimd_sequencer.sv",
    "rtl/rimd_sram_256x128.sv",
    "rtl/rimd_sram_256x256.sv",
    "rtl/rimd_sram_256x32.sv",
    "rtl/rimd_status_handshake.sv",
    "rtl/rimd_symbol_buffer.sv",
    "rtl/rimd_sync.sv",
    "rtl/rimd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "hclk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rimd_tb", "files": ["tb/rimd_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fifo_overflow",
      "+test=ingress_errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core_host",
      "+test=reset_min",
      "+test=reset_insert",
      "+test=run_control",
      "+test=thresh_zero",
      "+test=windows",
      "+test=separating"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rimd_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x128", "rimd_corr"],
  "platform": "asap7",
  "flow": {"config": "flow/rimd_top/config.mk", "sdc": ["constraints/rimd_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
