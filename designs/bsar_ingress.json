{
  "top": "bsar_ingress",
  "files": [
    "rtl/bsar_pkg.sv",
    "rtl/bsar_bist_engine.sv",
    "rtl/bsar_cfg_node.sv",
    "rtl/bsar_clock_gate.sv",
    "rtl/bsar_ingress.sv",
    "rtl/bsar_ingress_bist.sv",
    "rtl/bsar_ingress_ebuf.sv",
    "rtl/bsar_ingress_forward.sv",
    "rtl/bsar_ingress_input.sv",
    "rtl/bsar_ingress_map.sv",
    "rtl/bsar_ingress_refund.sv",
    "rtl/bsar_ingress_regs.sv",
    "rtl/bsar_rf_64x64.sv",
    "rtl/bsar_sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "bsar_tb",
    "files": [
      "rtl/bsar_bist_ctrl.sv",
      "rtl/bsar_credit_mgr.sv",
      "rtl/bsar_pipe.sv",
      "rtl/bsar_reset_sync.sv",
      "rtl/bsar_ring_ctrl.sv",
      "rtl/bsar_ring_ctrl_core.sv",
      "rtl/bsar_ring_ctrl_ring.sv",
      "rtl/bsar_scan_mux.sv",
      "rtl/bsar_slice.sv",
      "rtl/bsar_slice_arbiter.sv",
      "rtl/bsar_slice_desc.sv",
      "rtl/bsar_slice_encoder.sv",
      "rtl/bsar_slice_input.sv",
      "rtl/bsar_slice_prefetch.sv",
      "rtl/bsar_slice_refill.sv",
      "rtl/bsar_slice_region.sv",
      "rtl/bsar_slice_regs.sv",
      "rtl/bsar_slice_release.sv",
      "rtl/bsar_slice_wbuf.sv",
      "rtl/bsar_sram_256x128.sv",
      "rtl/bsar_sync.sv",
      "rtl/bsar_top.sv",
      "rtl/bsar_top_init.sv",
      "rtl/bsar_top_regs.sv",
      "tb/bsar_ref_pkg.sv",
      "tb/bsar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_ingress",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=bist +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=errors +seed=6",
      "+test=map_load +seed=7",
      "+test=registers +seed=8",
      "+test=burst +seed=9",
      "+test=full +seed=10",
      "+test=random_queues +seed=11",
      "+test=bist_fault +seed=12 +fault_slice=2 +fault_buffer +fault_map"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bsar_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsar_ingress/config.mk",
    "sdc": [
      "constraints/bsar_ingress/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
