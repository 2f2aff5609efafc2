{
  "top": "level_slice",
  "files": [
    "rtl/common/crop_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/level_slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crop_engine_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_32x46.sv",
      "rtl/dispatch_reorder/*.sv",
      "rtl/crop_engine/*.sv",
      "rtl/common/tie_cells.sv",
      "tests/models/TIEHIx1_ASAP7_75t_R.v",
      "tests/models/TIELOx1_ASAP7_75t_R.v",
      "tb/crop_engine_tb.sv"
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/crop_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/level_slice_func.sdc"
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
