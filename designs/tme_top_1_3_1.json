{
  "top": "tme_top",
  "files": [
    "build/tme_top_1_3_1/src/rtl/tme_pkg.sv",
    "build/tme_top_1_3_1/src/rtl/tme_clock_gate.sv",
    "build/tme_top_1_3_1/src/rtl/tme_sram_256x64.sv",
    "build/tme_top_1_3_1/src/rtl/tme_sram_256x128.sv",
    "build/tme_top_1_3_1/src/rtl/tme_fifo.sv",
    "build/tme_top_1_3_1/src/rtl/tme_list_compare.sv",
    "build/tme_top_1_3_1/src/rtl/tme_list_find.sv",
    "build/tme_top_1_3_1/src/rtl/tme_list.sv",
    "build/tme_top_1_3_1/src/rtl/tme_matcher_completion.sv",
    "build/tme_top_1_3_1/src/rtl/tme_matcher.sv",
    "build/tme_top_1_3_1/src/rtl/tme_sync.sv",
    "build/tme_top_1_3_1/src/rtl/tme_reset_sync.sv",
    "build/tme_top_1_3_1/src/rtl/tme_top_slot_buffer.sv",
    "build/tme_top_1_3_1/src/rtl/tme_net_in.sv",
    "build/tme_top_1_3_1/src/rtl/tme_host_in.sv",
    "build/tme_top_1_3_1/src/rtl/tme_send_engine.sv",
    "build/tme_top_1_3_1/src/rtl/tme_dispatcher.sv",
    "build/tme_top_1_3_1/src/rtl/tme_collector.sv",
    "build/tme_top_1_3_1/src/rtl/tme_ring_node.sv",
    "build/tme_top_1_3_1/src/rtl/tme_status.sv",
    "build/tme_top_1_3_1/src/rtl/tme_top.sv"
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
      "build/tme_top_1_3_1/src/model/tme_ref_model.sv",
      "build/tme_top_1_3_1/src/tb/tme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +next=reset_inject",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=threshold_edge +next=threshold",
      "+test=parity",
      "+test=overflow",
      "+test=drain +next=zero_length",
      "+test=ring_cut +next=revision",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/tme_top_1_3_1/src/model/tme_ref_model.sv",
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
