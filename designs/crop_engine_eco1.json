{
  "top": "crop_engine",
  "files": [
    "build/eco1/source/rtl/common/crop_pkg.sv",
    "build/eco1/source/rtl/common/clock_gate.sv",
    "build/eco1/source/rtl/common/reset_sync.sv",
    "build/eco1/source/rtl/common/sram_256x64.sv",
    "build/eco1/source/rtl/common/sram_32x46.sv",
    "build/eco1/source/rtl/common/tie_cells.sv",
    "build/eco1/source/rtl/level_slice/*.sv",
    "build/eco1/source/rtl/dispatch_reorder/*.sv",
    "build/eco1/source/rtl/crop_engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "lite_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crop_engine_tb",
    "files": [
      "build/eco1/source/tb/crop_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=fill_during_crop",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=registers",
      "+test=illegal",
      "+test=pool",
      "+test=fill_rate",
      "+test=binding",
      "+test=golden"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/crop_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "level_slice",
    "dispatch_reorder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crop_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_box",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
