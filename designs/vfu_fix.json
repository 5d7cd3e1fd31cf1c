{
  "top": "vfu",
  "files": [
    "build/vfu_fix/source/rtl/vfu_pkg.sv",
    "build/vfu_fix/source/rtl/vfu_clock_gate.sv",
    "build/vfu_fix/source/rtl/vfu_register_file.sv",
    "build/vfu_fix/source/rtl/vfu_window.sv",
    "build/vfu_fix/source/rtl/vfu_booth_encoder.sv",
    "build/vfu_fix/source/rtl/vfu_multiplier.sv",
    "build/vfu_fix/source/rtl/vfu_accumulator.sv",
    "build/vfu_fix/source/rtl/vfu_convert.sv",
    "build/vfu_fix/source/rtl/vfu_sequencer.sv",
    "build/vfu_fix/source/rtl/vfu_tile.sv",
    "build/vfu_fix/source/rtl/vfu_top_pkg.sv",
    "build/vfu_fix/source/rtl/vfu_sync.sv",
    "build/vfu_fix/source/rtl/vfu_sram_256x128.sv",
    "build/vfu_fix/source/rtl/vfu_countdown.sv",
    "build/vfu_fix/source/rtl/vfu_op_buffer.sv",
    "build/vfu_fix/source/rtl/vfu_op_decode.sv",
    "build/vfu_fix/source/rtl/vfu_skid_buffer.sv",
    "build/vfu_fix/source/rtl/vfu_issue.sv",
    "build/vfu_fix/source/rtl/vfu_coef_read.sv",
    "build/vfu_fix/source/rtl/vfu_sample_store.sv",
    "build/vfu_fix/source/rtl/vfu_feeder.sv",
    "build/vfu_fix/source/rtl/vfu_spine_stage.sv",
    "build/vfu_fix/source/rtl/vfu_collector.sv",
    "build/vfu_fix/source/rtl/vfu_output_buffer.sv",
    "build/vfu_fix/source/rtl/vfu_ring_node.sv",
    "build/vfu_fix/source/rtl/vfu_snapshot.sv",
    "build/vfu_fix/source/rtl/vfu_reset_control.sv",
    "build/vfu_fix/source/rtl/vfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfu_tb",
    "files": [
      "build/vfu_fix/source/tb/vfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vfu_fix/source/tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/vfu_fix/source/tests/cases/top",
      "+test=rate_short +cases=build/vfu_fix/source/tests/cases/top",
      "+test=rate_long +cases=build/vfu_fix/source/tests/cases/top",
      "+test=hazards +cases=build/vfu_fix/source/tests/cases/top",
      "+test=arithmetic +cases=build/vfu_fix/source/tests/cases/top",
      "+test=sample_order +cases=build/vfu_fix/source/tests/cases/top",
      "+test=ring +cases=build/vfu_fix/source/tests/cases/top",
      "+test=reset_core +cases=build/vfu_fix/source/tests/cases/top",
      "+test=backpressure +cases=build/vfu_fix/source/tests/cases/top",
      "+test=random_a +cases=build/vfu_fix/source/tests/cases/top",
      "+test=random_b +cases=build/vfu_fix/source/tests/cases/top",
      "+test=stall_drain +cases=build/vfu_fix/source/tests/cases/top"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/vfu_fix/source/model/vfu_model.py",
  "macros": [
    "fakeram_256x128",
    "vfu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vfu/settings.tcl",
    "sdc": [
      "constraints/vfu_func.sdc"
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
