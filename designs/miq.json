{
  "top": "miq",
  "files": [
    "rtl/miq_pkg.sv",
    "rtl/miq.sv",
    "rtl/miq_alloc.sv",
    "rtl/miq_cfg_core.sv",
    "rtl/miq_cfg_port.sv",
    "rtl/miq_clock_gate.sv",
    "rtl/miq_events.sv",
    "rtl/miq_merge.sv",
    "rtl/miq_predictor.sv",
    "rtl/miq_reset_sync.sv",
    "rtl/miq_sync2.sv",
    "rtl/miq_tile.sv",
    "rtl/miq_tile_flush_match.sv",
    "rtl/miq_tile_row.sv",
    "rtl/miq_tile_wake_match.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "miq_tb",
    "files": [
      "tb/miq_model_pkg.sv",
      "tb/miq_stim_pkg.sv",
      "tb/miq_scoreboard_pkg.sv",
      "tb/miq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=full",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=cfg",
      "+test=cfg_clear",
      "+test=cfg_transfer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/miq_model_pkg.sv",
  "macros": [
    "miq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/miq/config.mk",
    "sdc": [
      "constraints/miq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_issues_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
