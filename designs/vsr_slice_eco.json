{
  "top": "vsr_slice",
  "files": [
    "build/eco/rtl/vsr_rstsync.sv",
    "build/eco/rtl/vsr_ckgate.sv",
    "build/eco/rtl/vsr_mem_rf64x64.sv",
    "build/eco/rtl/vsr_mem_rf128x64.sv",
    "build/eco/rtl/vsr_mem_sp128x64.sv",
    "build/eco/rtl/vsr_mem_sp256x128.sv",
    "build/eco/rtl/vsr_sf.sv",
    "build/eco/rtl/vsr_rld.sv",
    "build/eco/rtl/vsr_skip.sv",
    "build/eco/rtl/vsr_ia.sv",
    "build/eco/rtl/vsr_ptc.sv",
    "build/eco/rtl/vsr_oq.sv",
    "build/eco/rtl/vsr_slice_l2.sv",
    "build/eco/rtl/vsr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/eco/rtl/vsr_sync.sv",
      "build/eco/rtl/vsr_mem_sp256x64.sv",
      "build/eco/rtl/vsr_ds.sv",
      "build/eco/rtl/vsr_arb.sv",
      "build/eco/rtl/vsr_mrg.sv",
      "build/eco/rtl/vsr_regs.sv",
      "build/eco/rtl/vsr_top.sv",
      "build/eco/tb/vsr_model_pkg.sv",
      "build/eco/tb/vsr_tb.sv"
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
      "+test=reset+rstreturn+rstdrain"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tb/vsr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsr_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
