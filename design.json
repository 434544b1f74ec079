{
  "top": "puffin_dts",
  "files": [
    "rtl/puffin_clock_gate.sv",
    "rtl/puffin_sync.sv",
    "rtl/puffin_reset_sync.sv",
    "rtl/puffin_sram_512x64.sv",
    "rtl/puffin_sram_512x16.sv",
    "rtl/puffin_sram_256x48.sv",
    "rtl/puffin_sram_64x64.sv",
    "rtl/puffin_multiplier.sv",
    "rtl/puffin_recip.sv",
    "rtl/puffin_chi2.sv",
    "rtl/puffin_tile.sv",
    "rtl/puffin_event_intake.sv",
    "rtl/puffin_track_feeder.sv",
    "rtl/puffin_vertex_feeder.sv",
    "rtl/puffin_loop_control.sv",
    "rtl/puffin_tag_line.sv",
    "rtl/puffin_tile_port.sv",
    "rtl/puffin_cut.sv",
    "rtl/puffin_pair_math.sv",
    "rtl/puffin_sorter.sv",
    "rtl/puffin_pair_unit.sv",
    "rtl/puffin_apb_regs.sv",
    "rtl/puffin_dts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puffin_dts_tb",
    "files": [
      "model/puffin_model_pkg.sv",
      "tb/puffin_dts_stimulus_pkg.sv",
      "tb/puffin_dts_bench.sv",
      "tb/puffin_dts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=counts",
      "+test=tags",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=settings",
      "+test=pairing",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=near_cut",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/puffin_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "puffin_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/puffin_dts/config.mk",
    "sdc": [
      "constraints/puffin_dts.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
