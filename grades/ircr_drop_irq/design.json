{
  "top": "ircr",
  "files": [
    "build/ircr_drop_irq/src/rtl/ircr_axil.v",
    "build/ircr_drop_irq/src/rtl/ircr_bist.v",
    "build/ircr_drop_irq/src/rtl/ircr_bist_collar.v",
    "build/ircr_drop_irq/src/rtl/ircr_capture.v",
    "build/ircr_drop_irq/src/rtl/ircr_clock_gate.v",
    "build/ircr_drop_irq/src/rtl/ircr_datapath.v",
    "build/ircr_drop_irq/src/rtl/ircr_engine.v",
    "build/ircr_drop_irq/src/rtl/ircr_estimator.v",
    "build/ircr_drop_irq/src/rtl/ircr_lane.v",
    "build/ircr_drop_irq/src/rtl/ircr_peak.v",
    "build/ircr_drop_irq/src/rtl/ircr_ram_256x32.v",
    "build/ircr_drop_irq/src/rtl/ircr_ram_2p_512x32.v",
    "build/ircr_drop_irq/src/rtl/ircr_ram_512x32.v",
    "build/ircr_drop_irq/src/rtl/ircr_ram_64x64.v",
    "build/ircr_drop_irq/src/rtl/ircr_recip_table.v",
    "build/ircr_drop_irq/src/rtl/ircr_regen.v",
    "build/ircr_drop_irq/src/rtl/ircr_regs.v",
    "build/ircr_drop_irq/src/rtl/ircr_reset_sync.v",
    "build/ircr_drop_irq/src/rtl/ircr_resolver.v",
    "build/ircr_drop_irq/src/rtl/ircr_rotator.v",
    "build/ircr_drop_irq/src/rtl/ircr_sincos_table.v",
    "build/ircr_drop_irq/src/rtl/ircr_strip.v",
    "build/ircr_drop_irq/src/rtl/ircr_sync.v",
    "build/ircr_drop_irq/src/rtl/ircr_tap.v",
    "build/ircr_drop_irq/src/rtl/ircr_window.v",
    "build/ircr_drop_irq/src/rtl/ircr.v"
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
      "build/ircr_drop_irq/src/tb/ircr_tb_pkg.sv",
      "build/ircr_drop_irq/src/tb/ircr_tb_if.sv",
      "build/ircr_drop_irq/src/tb/ircr_bfm_pkg.sv",
      "build/ircr_drop_irq/src/tb/ircr_bench_pkg.sv",
      "build/ircr_drop_irq/src/tb/ircr_tb.sv"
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
      "+test=bist_traffic",
      "+test=drop_irq",
      "+test=drop_resets",
      "+test=drop_bist"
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
