{
  "top": "amethyst_ni",
  "files": [
    "build/eco/src/rtl/ni_pkg.sv",
    "build/eco/src/rtl/ni_clock_gate.sv",
    "build/eco/src/rtl/ni_clock_divider.sv",
    "build/eco/src/rtl/ni_reset_register.sv",
    "build/eco/src/rtl/ni_tile_*.sv",
    "build/eco/src/rtl/ni_tile.sv",
    "build/eco/src/rtl/ni_top_*.sv",
    "build/eco/src/rtl/amethyst_ni.sv"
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
    "top": "amethyst_ni_tb",
    "files": [
      "build/eco/src/model/ni_ref_pkg.sv",
      "build/eco/src/tb/amethyst_ni_tb_pkg.sv",
      "build/eco/src/tb/amethyst_ni_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/top_store_turn.case",
      "build/eco/src/tests/cases/top_store_two_credits.case",
      "build/eco/src/tests/cases/top_lock_owner.case",
      "build/eco/src/tests/cases/top_handler_answers.case"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=ordering",
      "+test=locks",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=registers",
      "+test=reset",
      "+test=reset_cdc",
      "+test=throughput",
      "+test=latency",
      "+test=virus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/ni_ref_pkg.sv",
  "macros": [
    "ni_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amethyst_ni/config.mk",
    "sdc": [
      "constraints/amethyst_ni.sdc"
    ]
  },
  "goal": {
    "figure": "inject_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
