{
  "top": "scg",
  "files": [
    "rtl/scg_sync.sv",
    "rtl/scg_reset_sync.sv",
    "rtl/scg_clock_gate.sv",
    "rtl/scg_sram.sv",
    "rtl/scg_bank.sv",
    "rtl/scg_popcount.sv",
    "rtl/scg_butterfly.sv",
    "rtl/scg_packer.sv",
    "rtl/scg_word_queue.sv",
    "rtl/scg_ingress.sv",
    "rtl/scg_gather.sv",
    "rtl/scg_rob.sv",
    "rtl/scg_egress.sv",
    "rtl/scg_apb.sv",
    "rtl/scg_regs.sv",
    "rtl/scg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scg_tb",
    "files": [
      "tb/scg_ref_pkg.sv",
      "tb/scg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random25",
      "+test=backpressure",
      "+test=full",
      "+test=lane15",
      "+test=sparse",
      "+test=latency",
      "+test=malformed",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=registers",
      "+test=held_ends"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/scg_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/scg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
