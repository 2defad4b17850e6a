{
  "top": "bracken_top",
  "files": [
    "build/release_1_2/src/rtl/*.v",
    "build/release_1_2/src/rtl/slice/*.v",
    "build/release_1_2/src/rtl/decoder/*.v",
    "build/release_1_2/src/rtl/top/*.v"
  ],
  "inc": [
    "build/release_1_2/src/rtl"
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
      "build/release_1_2/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/release_1_2/src/tests/cases",
      "+test=lists +cases=build/release_1_2/src/tests/cases",
      "+test=short +cases=build/release_1_2/src/tests/cases",
      "+test=retry +cases=build/release_1_2/src/tests/cases",
      "+test=backpressure +cases=build/release_1_2/src/tests/cases",
      "+test=resync +cases=build/release_1_2/src/tests/cases",
      "+test=ring +cases=build/release_1_2/src/tests/cases",
      "+test=core_reset +cases=build/release_1_2/src/tests/cases",
      "+test=reset_sweep +cases=build/release_1_2/src/tests/cases",
      "+test=issues +cases=build/release_1_2/src/tests/cases",
      "+test=lost +cases=build/release_1_2/src/tests/cases",
      "+test=faults +cases=build/release_1_2/src/tests/cases"
    ]
  },
  "spec": "build/release_1_2/src/doc/specification.rst",
  "model": "build/release_1_2/src/model/bracken_model.py",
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
