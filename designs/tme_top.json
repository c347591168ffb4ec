{
  "top": "tme_top",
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
    "rtl/tme_matcher.sv",
    "rtl/tme_sync.sv",
    "rtl/tme_reset_sync.sv",
    "rtl/tme_top_slot_buffer.sv",
    "rtl/tme_net_in.sv",
    "rtl/tme_host_in.sv",
    "rtl/tme_send_engine.sv",
    "rtl/tme_dispatcher.sv",
    "rtl/tme_collector.sv",
    "rtl/tme_ring_node.sv",
    "rtl/tme_status.sv",
    "rtl/tme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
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
    "top": "tme_top_tb",
    "files": [
      "model/tme_ref_model.sv",
      "tb/tme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=threshold",
      "+test=parity",
      "+test=overflow",
      "+test=drain",
      "+test=ring_cut",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tme_ref_model.sv",
  "macros": [
    "tme_matcher",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tme_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
