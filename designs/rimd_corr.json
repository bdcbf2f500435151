{
  "top": "rimd_corr",
  "files": [
    "rtl/rimd_pkg.sv",
    "rtl/rimd_clock_gate.sv",
    "rtl/rimd_sram_256x32.sv",
    "rtl/rimd_sram_256x128.sv",
    "rtl/rimd_csa_tree.sv",
    "rtl/rimd_lane.sv",
    "rtl/rimd_corr_store.sv",
    "rtl/rimd_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rimd_tb",
    "files": [
      "rtl/rimd_bus_pkg.sv",
      "rtl/rimd_ahb_port.sv",
      "rtl/rimd_cfg_handshake.sv",
      "rtl/rimd_channel.sv",
      "rtl/rimd_channel_mid.sv",
      "rtl/rimd_channel_stage.sv",
      "rtl/rimd_decision.sv",
      "rtl/rimd_drain_rx.sv",
      "rtl/rimd_floor_bank.sv",
      "rtl/rimd_floor_divider.sv",
      "rtl/rimd_host.sv",
      "rtl/rimd_host_regs.sv",
      "rtl/rimd_ingress.sv",
      "rtl/rimd_peak_list.sv",
      "rtl/rimd_regfile_64x64.sv",
      "rtl/rimd_report_fifo.sv",
      "rtl/rimd_resets.sv",
      "rtl/rimd_seq_loader.sv",
      "rtl/rimd_sequencer.sv",
      "rtl/rimd_sram_256x256.sv",
      "rtl/rimd_status_handshake.sv",
      "rtl/rimd_symbol_buffer.sv",
      "rtl/rimd_sync.sv",
      "rtl/rimd_top.sv",
      "tb/rimd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_part[0].u_corr",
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
  "model": null,
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rimd_corr/config.mk",
    "sdc": [
      "constraints/rimd_corr.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
