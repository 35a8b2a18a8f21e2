{
  "top": "ircr",
  "files": [
    "rtl/ircr_axil.v",
    "rtl/ircr_bist.v",
    "rtl/ircr_bist_collar.v",
    "rtl/ircr_capture.v",
    "rtl/ircr_clock_gate.v",
    "rtl/ircr_datapath.v",
    "rtl/ircr_engine.v",
    "rtl/ircr_estimator.v",
    "rtl/ircr_lane.v",
    "rtl/ircr_peak.v",
    "rtl/ircr_ram_256x32.v",
    "rtl/ircr_ram_2p_512x32.v",
    "rtl/ircr_ram_512x32.v",
    "rtl/ircr_ram_64x64.v",
    "rtl/ircr_recip_table.v",
    "rtl/ircr_regen.v",
    "rtl/ircr_regs.v",
    "rtl/ircr_reset_sync.v",
    "rtl/ircr_resolver.v",
    "rtl/ircr_rotator.v",
    "rtl/ircr_sincos_table.v",
    "rtl/ircr_strip.v",
    "rtl/ircr_sync.v",
    "rtl/ircr_tap.v",
    "rtl/ircr_window.v",
    "rtl/ircr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ircr_tb",
    "files": [
      "tb/ircr_tb_pkg.sv",
      "tb/ircr_tb_if.sv",
      "tb/ircr_bfm_pkg.sv",
      "tb/ircr_bench_pkg.sv",
      "tb/ircr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=resets",
      "+test=resets_tap",
      "+test=reset_sweep",
      "+test=collisions",
      "+test=stream",
      "+test=bist",
      "+test=bist_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ircr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ircr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_resolve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
