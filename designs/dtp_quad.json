{
  "top": "dtp_quad",
  "files": [
    "rtl/dtp_pkg.sv",
    "rtl/dtp_sram_2p.sv",
    "rtl/dtp_bank.sv",
    "rtl/dtp_divider.sv",
    "rtl/dtp_tracker.sv",
    "rtl/dtp_quad_ctrl.sv",
    "rtl/dtp_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dtp_top_tb",
    "files": [
      "rtl/dtp_clock_ctrl.sv",
      "rtl/dtp_clock_gate.sv",
      "rtl/dtp_clock_mux.sv",
      "rtl/dtp_collector.sv",
      "rtl/dtp_counter.sv",
      "rtl/dtp_depth_fifo.sv",
      "rtl/dtp_distributor.sv",
      "rtl/dtp_event_in.sv",
      "rtl/dtp_fifo_crossing.sv",
      "rtl/dtp_read_reply.sv",
      "rtl/dtp_read_request.sv",
      "rtl/dtp_regs.sv",
      "rtl/dtp_request_sync.sv",
      "rtl/dtp_reset_sync.sv",
      "rtl/dtp_sequencer.sv",
      "rtl/dtp_sync.sv",
      "rtl/dtp_top.sv",
      "model/dtp_model.sv",
      "tb/dtp_scoreboard.sv",
      "tb/dtp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stops +seed=2",
      "+test=core_reset +seed=3",
      "+test=hclk_reset +seed=4",
      "+test=link_reset +seed=5",
      "+test=hot_bank +seed=6",
      "+test=commit +seed=7",
      "+test=ahb_errors +seed=8",
      "+test=link_stall +seed=9",
      "+test=link_stop +seed=10",
      "+test=fine_bins +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtp_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dtp_quad_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
