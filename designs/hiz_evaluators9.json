{
  "top": "hiz",
  "files": [
    "rtl/hiz_pkg.sv",
    "rtl/hiz_clock_gate.sv",
    "rtl/hiz_sync.sv",
    "rtl/hiz_reset_sync.sv",
    "rtl/hiz_sram_256x256.sv",
    "rtl/hiz_regfile_64x64.sv",
    "rtl/hiz_prefix_adder.sv",
    "rtl/hiz_prefix_sign_zero.sv",
    "rtl/hiz_tile_offset.sv",
    "rtl/hiz_tile_difference.sv",
    "rtl/hiz_tile_rows.sv",
    "rtl/hiz_tile_corners.sv",
    "rtl/hiz_tile_classify.sv",
    "rtl/hiz_tile.sv",
    "rtl/hiz_cache_bank.sv",
    "rtl/hiz_walk.sv",
    "rtl/hiz_input.sv",
    "rtl/hiz_lookup.sv",
    "rtl/hiz_replay.sv",
    "rtl/hiz_staging.sv",
    "rtl/hiz_fill.sv",
    "rtl/hiz_result.sv",
    "rtl/hiz_counters.sv",
    "rtl/hiz_apb_regs.sv",
    "rtl/hiz_apb_core.sv",
    "rtl/hiz_apb.sv",
    "rtl/hiz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_apb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hiz_tb",
    "files": [
      "tb/hiz_ref_pkg.sv",
      "tb/hiz_stimulus_pkg.sv",
      "tb/hiz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=conflict",
      "+test=stall",
      "+test=compare",
      "+test=extremes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=counters",
      "+test=resend_reads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hiz_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "hiz_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hiz/config.mk",
    "sdc": [
      "constraints/hiz_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "HIZ_EVALUATORS": 9
  }
}
