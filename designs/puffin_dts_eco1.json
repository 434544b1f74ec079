{
  "top": "puffin_dts",
  "files": [
    "build/eco1/src/rtl/puffin_clock_gate.sv",
    "build/eco1/src/rtl/puffin_sync.sv",
    "build/eco1/src/rtl/puffin_reset_sync.sv",
    "build/eco1/src/rtl/puffin_sram_512x64.sv",
    "build/eco1/src/rtl/puffin_sram_512x16.sv",
    "build/eco1/src/rtl/puffin_sram_256x48.sv",
    "build/eco1/src/rtl/puffin_sram_64x64.sv",
    "build/eco1/src/rtl/puffin_multiplier.sv",
    "build/eco1/src/rtl/puffin_recip.sv",
    "build/eco1/src/rtl/puffin_chi2.sv",
    "build/eco1/src/rtl/puffin_tile.sv",
    "build/eco1/src/rtl/puffin_event_intake.sv",
    "build/eco1/src/rtl/puffin_track_feeder.sv",
    "build/eco1/src/rtl/puffin_vertex_feeder.sv",
    "build/eco1/src/rtl/puffin_loop_control.sv",
    "build/eco1/src/rtl/puffin_tag_line.sv",
    "build/eco1/src/rtl/puffin_tile_port.sv",
    "build/eco1/src/rtl/puffin_cut.sv",
    "build/eco1/src/rtl/puffin_pair_math.sv",
    "build/eco1/src/rtl/puffin_sorter.sv",
    "build/eco1/src/rtl/puffin_pair_unit.sv",
    "build/eco1/src/rtl/puffin_apb_regs.sv",
    "build/eco1/src/rtl/puffin_dts.sv"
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
      "build/eco1/src/model/puffin_model_pkg.sv",
      "build/eco1/src/tb/puffin_dts_stimulus_pkg.sv",
      "build/eco1/src/tb/puffin_dts_bench.sv",
      "build/eco1/src/tb/puffin_dts_tb.sv"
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
  "model": "build/eco1/src/model/puffin_model_pkg.sv",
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
