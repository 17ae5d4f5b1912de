{
  "top": "ni_tile",
  "files": [
    "build/eco/src/rtl/ni_pkg.sv",
    "build/eco/src/rtl/ni_clock_gate.sv",
    "build/eco/src/rtl/ni_tile_*.sv",
    "build/eco/src/rtl/ni_tile.sv"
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
    "top": "ni_tile_tb",
    "files": [
      "build/eco/src/model/ni_ref_pkg.sv",
      "build/eco/src/tb/ni_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=ordering",
      "+test=sync",
      "+test=full",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors +seed=3",
      "+test=fairness +seed=6",
      "+test=reset +seed=4",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=throughput",
      "+test=virus",
      "+test=entries +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/ni_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ni_tile/config.mk",
    "sdc": [
      "constraints/ni_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
