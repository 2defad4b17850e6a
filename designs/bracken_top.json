{
  "top": "bracken_top",
  "files": [
    "rtl/*.v",
    "rtl/slice/*.v",
    "rtl/decoder/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "bracken_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lists",
      "+test=short",
      "+test=retry",
      "+test=backpressure",
      "+test=resync",
      "+test=ring",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=issues"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bracken_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "bracken_slice",
    "bracken_decoder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bracken_top/config.mk",
    "sdc": [
      "constraints/bracken_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Bit-counting: chained addition, adder tree and LUT6 methods",
      "Using the Carry-Save Adder, Computing a Running Average (The Art of FPGA Design)"
    ]
  }
}
