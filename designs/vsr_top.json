{
  "top": "vsr_top",
  "files": [
    "rtl/vsr_sync.sv",
    "rtl/vsr_rstsync.sv",
    "rtl/vsr_ckgate.sv",
    "rtl/vsr_mem_rf64x64.sv",
    "rtl/vsr_mem_rf128x64.sv",
    "rtl/vsr_mem_sp128x64.sv",
    "rtl/vsr_mem_sp256x128.sv",
    "rtl/vsr_mem_sp256x64.sv",
    "rtl/vsr_sf.sv",
    "rtl/vsr_rld.sv",
    "rtl/vsr_skip.sv",
    "rtl/vsr_ia.sv",
    "rtl/vsr_ptc.sv",
    "rtl/vsr_oq.sv",
    "rtl/vsr_slice_l2.sv",
    "rtl/vsr_slice.sv",
    "rtl/vsr_ds.sv",
    "rtl/vsr_arb.sv",
    "rtl/vsr_mrg.sv",
    "rtl/vsr_regs.sv",
    "rtl/vsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsr_tb",
    "files": [
      "tb/vsr_model_pkg.sv",
      "tb/vsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=cache",
      "+test=errors+regs",
      "+test=softreset+softhold",
      "+test=order",
      "+test=l2stress",
      "+test=bounds",
      "+test=reset+rstreturn+rstdrain",
      "+test=shortdraw"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vsr_model_pkg.sv",
  "macros": [
    "vsr_slice",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_visible_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
