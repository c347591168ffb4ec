{
  "top": "tme_matcher",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_sram_256x64.sv",
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_fifo.sv",
    "rtl/tme_list_compare.sv",
    "rtl/tme_list_find.sv",
    "rtl/tme_list.sv",
    "rtl/tme_matcher_completion.sv",
    "rtl/tme_matcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tme_matcher_tb",
    "files": [
      "model/tme_ref_model.sv",
      "tb/tme_matcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=collide",
      "+test=full",
      "+test=longlived",
      "+test=wrap",
      "+test=parity",
      "+test=walk",
      "+test=compact",
      "+test=sparse",
      "+test=drain",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tme_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tme_matcher.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
