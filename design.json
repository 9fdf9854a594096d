{
  "top": "rbm",
  "files": [
    "rtl/rbm_pkg.sv",
    "rtl/rbm_clock_gate.sv",
    "rtl/rbm_sync.sv",
    "rtl/rbm_reset_sync.sv",
    "rtl/rbm_payload_ram.sv",
    "rtl/rbm_link_ram.sv",
    "rtl/rbm_table_ram.sv",
    "rtl/rbm_ingress.sv",
    "rtl/rbm_intake.sv",
    "rtl/rbm_tracker.sv",
    "rtl/rbm_status.sv",
    "rtl/rbm_front.sv",
    "rtl/rbm_allocator.sv",
    "rtl/rbm_bank.sv",
    "rtl/rbm_drain.sv",
    "rtl/rbm_apb.sv",
    "rtl/rbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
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
    "top": "rbm_tb",
    "files": [
      "model/rbm_model_pkg.sv",
      "tb/rbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cutthrough",
      "+test=islands",
      "+test=backtoback",
      "+test=pressure",
      "+test=stall",
      "+test=contexts",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_crossing",
      "+test=random_start +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rbm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rbm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
