{
  "top": "scg",
  "files": [
    "build/eco/src/rtl/scg_sync.sv",
    "build/eco/src/rtl/scg_reset_sync.sv",
    "build/eco/src/rtl/scg_clock_gate.sv",
    "build/eco/src/rtl/scg_sram.sv",
    "build/eco/src/rtl/scg_bank.sv",
    "build/eco/src/rtl/scg_popcount.sv",
    "build/eco/src/rtl/scg_butterfly.sv",
    "build/eco/src/rtl/scg_packer.sv",
    "build/eco/src/rtl/scg_word_queue.sv",
    "build/eco/src/rtl/scg_ingress.sv",
    "build/eco/src/rtl/scg_gather.sv",
    "build/eco/src/rtl/scg_rob.sv",
    "build/eco/src/rtl/scg_egress.sv",
    "build/eco/src/rtl/scg_apb.sv",
    "build/eco/src/rtl/scg_regs.sv",
    "build/eco/src/rtl/scg.sv"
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
      "build/eco/src/tb/scg_ref_pkg.sv",
      "build/eco/src/tb/scg_tb.sv"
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
  "model": "build/eco/src/tb/scg_ref_pkg.sv",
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
