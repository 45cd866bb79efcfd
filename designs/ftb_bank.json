{
  "top": "ftb_bank",
  "files": [
    "rtl/ftb_clock_gate.v",
    "rtl/ftb_subbank_arbiter.v",
    "rtl/ftb_sram.v",
    "rtl/ftb_collar.v",
    "rtl/ftb_read_xbar.v",
    "rtl/ftb_halo_aligner.v",
    "rtl/ftb_ready_select.v",
    "rtl/ftb_return_buffer.v",
    "rtl/ftb_bist_engine.v",
    "rtl/ftb_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ftb_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/ftb_sync.v",
      "rtl/ftb_reset_sync.v",
      "rtl/ftb_row_translate.v",
      "rtl/ftb_read_port.v",
      "rtl/ftb_write_stage.v",
      "rtl/ftb_row_scoreboard.v",
      "rtl/ftb_credit.v",
      "rtl/ftb_return_tracker.v",
      "rtl/ftb_apb_regs.v",
      "rtl/ftb_core_regs.v",
      "rtl/ftb_bist_ctrl.v",
      "rtl/ftb_top.v",
      "model/ftb_model.sv",
      "tb/ftb_traffic.sv",
      "tb/ftb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts,release_order,mask_change,credit_pairs",
      "+test=misuse",
      "+test=ready_toggle",
      "+test=random +seed=1",
      "+test=bist",
      "+test=bist_fault +ram_fault=u_bank5.u_sram2",
      "+test=bist_refused +ram_fault=u_sram",
      "+test=reset_edge,reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "model/ftb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/ftb_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
