{
  "top": "hiz_tile",
  "files": [
    "rtl/hiz_pkg.sv",
    "rtl/hiz_clock_gate.sv",
    "rtl/hiz_prefix_adder.sv",
    "rtl/hiz_prefix_sign_zero.sv",
    "rtl/hiz_tile_offset.sv",
    "rtl/hiz_tile_difference.sv",
    "rtl/hiz_tile_rows.sv",
    "rtl/hiz_tile_corners.sv",
    "rtl/hiz_tile_classify.sv",
    "rtl/hiz_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hiz_tb",
    "files": [
      "rtl/hiz_sync.sv",
      "rtl/hiz_reset_sync.sv",
      "rtl/hiz_sram_256x256.sv",
      "rtl/hiz_regfile_64x64.sv",
      "macros/fakeregfile_64x64.v",
      "rtl/hiz_cache_bank.sv",
      "rtl/hiz_walk.sv",
      "rtl/hiz_input.sv",
      "rtl/hiz_lookup.sv",
      "rtl/hiz_staging.sv",
      "rtl/hiz_replay.sv",
      "rtl/hiz_fill.sv",
      "rtl/hiz_result.sv",
      "rtl/hiz_counters.sv",
      "rtl/hiz_apb_regs.sv",
      "rtl/hiz_apb_core.sv",
      "rtl/hiz_apb.sv",
      "rtl/hiz.sv",
      "tb/hiz_ref_pkg.sv",
      "tb/hiz_stimulus_pkg.sv",
      "tb/hiz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/hiz_tile/config.mk", "sdc": ["constraints/hiz_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
