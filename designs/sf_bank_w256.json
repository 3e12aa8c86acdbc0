{
  "top": "sf_bank",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_sram_256x256.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_prefix_table.sv",
    "rtl/sf_way_select.sv",
    "rtl/sf_walker.sv",
    "rtl/sf_bank_queue.sv",
    "rtl/sf_rsp_queue.sv",
    "rtl/sf_binv_queue.sv",
    "rtl/sf_bank_pipe.sv",
    "rtl/sf_bank.sv"
  ],
  "inc": [],
  "defines": [
    "SF_BANK_W256"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/sf_sync.sv",
      "rtl/sf_rr_arbiter.sv",
      "rtl/sf_counter_array.sv",
      "rtl/sf_ingress.sv",
      "rtl/sf_req_xbar.sv",
      "rtl/sf_rsp_xbar.sv",
      "rtl/sf_binv_arb.sv",
      "rtl/sf_reset.sv",
      "rtl/sf_ring_node.sv",
      "rtl/sf_revision_bit.sv",
      "rtl/sf_revision.sv",
      "rtl/sf_cfg_regs.sv",
      "rtl/sf_event_counters.sv",
      "rtl/snoop_filter.sv",
      "model/sf_ref_model.sv",
      "tb/sf_tb_pkg.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SF_BANK_W256"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=binv_hold",
      "+test=walk",
      "+test=reset",
      "+test=ring",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sf_ref_model.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_bank.mk",
    "sdc": [
      "constraints/sf_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
