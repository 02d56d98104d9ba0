{
  "top": "dtp_top",
  "files": [
    "build/dtp_top_1_4/src/rtl/dtp_pkg.sv",
    "build/dtp_top_1_4/src/rtl/dtp_bank.sv",
    "build/dtp_top_1_4/src/rtl/dtp_clock_ctrl.sv",
    "build/dtp_top_1_4/src/rtl/dtp_clock_gate.sv",
    "build/dtp_top_1_4/src/rtl/dtp_clock_mux.sv",
    "build/dtp_top_1_4/src/rtl/dtp_collector.sv",
    "build/dtp_top_1_4/src/rtl/dtp_counter.sv",
    "build/dtp_top_1_4/src/rtl/dtp_depth_fifo.sv",
    "build/dtp_top_1_4/src/rtl/dtp_distributor.sv",
    "build/dtp_top_1_4/src/rtl/dtp_divider.sv",
    "build/dtp_top_1_4/src/rtl/dtp_event_in.sv",
    "build/dtp_top_1_4/src/rtl/dtp_fifo_crossing.sv",
    "build/dtp_top_1_4/src/rtl/dtp_quad.sv",
    "build/dtp_top_1_4/src/rtl/dtp_quad_ctrl.sv",
    "build/dtp_top_1_4/src/rtl/dtp_read_reply.sv",
    "build/dtp_top_1_4/src/rtl/dtp_read_request.sv",
    "build/dtp_top_1_4/src/rtl/dtp_regs.sv",
    "build/dtp_top_1_4/src/rtl/dtp_request_sync.sv",
    "build/dtp_top_1_4/src/rtl/dtp_reset_sync.sv",
    "build/dtp_top_1_4/src/rtl/dtp_sequencer.sv",
    "build/dtp_top_1_4/src/rtl/dtp_sram_2p.sv",
    "build/dtp_top_1_4/src/rtl/dtp_sync.sv",
    "build/dtp_top_1_4/src/rtl/dtp_top.sv",
    "build/dtp_top_1_4/src/rtl/dtp_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtp_top_tb",
    "files": [
      "build/dtp_top_1_4/src/model/dtp_model.sv",
      "build/dtp_top_1_4/src/tb/dtp_scoreboard.sv",
      "build/dtp_top_1_4/src/tb/dtp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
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
      "+test=fine_bins +seed=11",
      "+test=counter_clear +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/dtp_top_1_4/src/model/dtp_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "dtp_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dtp_top_func.sdc"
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
