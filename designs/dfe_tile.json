{
  "top": "dfe_tile",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/tile_coef.sv",
    "rtl/tile_compress.sv",
    "rtl/tile_adder.sv",
    "rtl/tile_ffe.sv",
    "rtl/tile_slicer.sv",
    "rtl/tile_error.sv",
    "rtl/tile_lms.sv",
    "rtl/tile_lane.sv",
    "rtl/dfe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfe_tile_tb",
    "files": [
      "tb/dfe_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=random",
      "+test=extremes",
      "+test=resets",
      "+test=coef_changes",
      "+test=ties"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_tile/config.mk",
    "sdc": [
      "constraints/dfe_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
