{
  "top": "xlat_slice",
  "files": [
    "rtl/xlat_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/keep_reg.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1rw_2048x39.sv",
    "rtl/sram_1rw_256x32.sv",
    "rtl/prefix_matcher.sv",
    "rtl/pool_trie.sv",
    "rtl/apb_cdc.sv",
    "rtl/apb_regs.sv",
    "rtl/csum_tree.sv",
    "rtl/admission_ctrl.sv",
    "rtl/ingress_ctrl.sv",
    "rtl/header_walker.sv",
    "rtl/icmp_xlat.sv",
    "rtl/frag_ctrl.sv",
    "rtl/pkt_parser.sv",
    "rtl/descriptor_queue.sv",
    "rtl/byte_crossbar.sv",
    "rtl/csum_fixup.sv",
    "rtl/header_builder.sv",
    "rtl/egress_ctrl.sv",
    "rtl/xlat_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xlat_slice_tb",
    "files": [
      "tb/xlat_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=ext_headers",
      "+test=fragments",
      "+test=icmp",
      "+test=errors",
      "+test=gaps",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=error_pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xlat_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xlat_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
