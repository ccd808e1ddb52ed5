{
  "top": "johnstone_iotlb",
  "files": [
    "rtl/iotlb_pkg.sv",
    "rtl/iotlb_reset_sync.sv",
    "rtl/iotlb_clock_gate.sv",
    "rtl/iotlb_gated_register.sv",
    "rtl/iotlb_decoder.sv",
    "rtl/iotlb_priority.sv",
    "rtl/iotlb_popcount.sv",
    "rtl/iotlb_round_robin.sv",
    "rtl/iotlb_sram_256x64.sv",
    "rtl/iotlb_sram_256x128.sv",
    "rtl/iotlb_sram_64x28.sv",
    "rtl/iotlb_rf_128x64.sv",
    "rtl/iotlb_axi_regs.sv",
    "rtl/iotlb_port.sv",
    "rtl/iotlb_req_xbar.sv",
    "rtl/iotlb_bank.sv",
    "rtl/iotlb_rsp_xbar.sv",
    "rtl/iotlb_tracker.sv",
    "rtl/iotlb_miss_queue.sv",
    "rtl/iotlb_governor.sv",
    "rtl/iotlb_inval.sv",
    "rtl/johnstone_iotlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_axi",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iotlb_tb",
    "files": [
      "tb/iotlb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=governor",
      "+test=inval",
      "+test=backpressure",
      "+test=resets",
      "+test=workload",
      "+test=latency",
      "+test=review",
      "+test=faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iotlb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
