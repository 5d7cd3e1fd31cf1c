{
  "top": "vfu_tile",
  "files": [
    "build/vfu_lp/source/rtl/vfu_pkg.sv",
    "build/vfu_lp/source/rtl/vfu_clock_gate.sv",
    "build/vfu_lp/source/rtl/vfu_register_file.sv",
    "build/vfu_lp/source/rtl/vfu_window.sv",
    "build/vfu_lp/source/rtl/vfu_booth_encoder.sv",
    "build/vfu_lp/source/rtl/vfu_multiplier.sv",
    "build/vfu_lp/source/rtl/vfu_accumulator.sv",
    "build/vfu_lp/source/rtl/vfu_convert.sv",
    "build/vfu_lp/source/rtl/vfu_sequencer.sv",
    "build/vfu_lp/source/rtl/vfu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vfu_tile_tb",
    "files": [
      "build/vfu_lp/source/tb/vfu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=short",
      "+test=arith",
      "+test=fird",
      "+test=move",
      "+test=writeback",
      "+test=loads",
      "+test=reset",
      "+test=illegal",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/vfu_lp/source/model/vfu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vfu_tile/settings.tcl",
    "sdc": [
      "constraints/vfu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
