{
  "top": "bracken_decoder",
  "files": [
    "rtl/*.v",
    "rtl/decoder/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bracken_tb",
    "files": [
      "rtl/slice/*.v",
      "rtl/top/*.v",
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
    ],
    "instance": "dut.u_decoder"
  },
  "spec": "doc/specification.rst",
  "model": "model/bracken_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bracken_decoder/config.mk",
    "sdc": [
      "constraints/bracken_decoder_func.sdc"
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
