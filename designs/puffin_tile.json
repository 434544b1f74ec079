{
  "top": "puffin_tile",
  "files": [
    "rtl/puffin_clock_gate.sv",
    "rtl/puffin_multiplier.sv",
    "rtl/puffin_recip.sv",
    "rtl/puffin_chi2.sv",
    "rtl/puffin_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.316, "target_ns": 8.316}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "puffin_tile_tb",
    "files": ["model/puffin_model_pkg.sv", "tb/puffin_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=random +seed=1",
      "+test=stall +seed=2",
      "+test=latency",
      "+test=tags",
      "+test=back_to_back +seed=3",
      "+test=unloaded",
      "+test=reset +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/puffin_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/puffin_tile/config.mk", "sdc": ["constraints/puffin_tile.sdc"]},
  "goal": {"figure": "tile_latency", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
