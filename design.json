{
  "top": "umq",
  "files": [
    "rtl/umq_pkg.sv",
    "rtl/umq.sv",
    "rtl/umq_append.sv",
    "rtl/umq_clock_gate.sv",
    "rtl/umq_csr.sv",
    "rtl/umq_reg_bridge.sv",
    "rtl/umq_regring.sv",
    "rtl/umq_reset_sync.sv",
    "rtl/umq_result.sv",
    "rtl/umq_ring_manager.sv",
    "rtl/umq_scan.sv",
    "rtl/umq_segment_alloc.sv",
    "rtl/umq_slot_alloc.sv",
    "rtl/umq_squeeze.sv",
    "rtl/umq_sram_128x64.sv",
    "rtl/umq_sync.sv",
    "rtl/umq_valid_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "umq_tb",
    "files": [
      "tb/umq_ref_pkg.sv",
      "tb/umq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=ordering",
      "+test=limits",
      "+test=squeeze",
      "+test=flush",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=regring",
      "+test=latency",
      "+test=workload",
      "+test=sustained_one_ring",
      "+test=seqwrap",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/umq_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/umq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_appends_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
