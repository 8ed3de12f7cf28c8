{
  "top": "bsar_ingress",
  "files": [
    "build/eco/src/rtl/bsar_pkg.sv",
    "build/eco/src/rtl/bsar_bist_engine.sv",
    "build/eco/src/rtl/bsar_cfg_node.sv",
    "build/eco/src/rtl/bsar_clock_gate.sv",
    "build/eco/src/rtl/bsar_ingress.sv",
    "build/eco/src/rtl/bsar_ingress_bist.sv",
    "build/eco/src/rtl/bsar_ingress_ebuf.sv",
    "build/eco/src/rtl/bsar_ingress_forward.sv",
    "build/eco/src/rtl/bsar_ingress_input.sv",
    "build/eco/src/rtl/bsar_ingress_map.sv",
    "build/eco/src/rtl/bsar_ingress_refund.sv",
    "build/eco/src/rtl/bsar_ingress_regs.sv",
    "build/eco/src/rtl/bsar_rf_64x64.sv",
    "build/eco/src/rtl/bsar_sram_256x32.sv"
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
      "build/eco/src/rtl/bsar_bist_ctrl.sv",
      "build/eco/src/rtl/bsar_credit_mgr.sv",
      "build/eco/src/rtl/bsar_pipe.sv",
      "build/eco/src/rtl/bsar_reset_sync.sv",
      "build/eco/src/rtl/bsar_ring_ctrl.sv",
      "build/eco/src/rtl/bsar_ring_ctrl_core.sv",
      "build/eco/src/rtl/bsar_ring_ctrl_ring.sv",
      "build/eco/src/rtl/bsar_scan_mux.sv",
      "build/eco/src/rtl/bsar_slice.sv",
      "build/eco/src/rtl/bsar_slice_arbiter.sv",
      "build/eco/src/rtl/bsar_slice_desc.sv",
      "build/eco/src/rtl/bsar_slice_encoder.sv",
      "build/eco/src/rtl/bsar_slice_input.sv",
      "build/eco/src/rtl/bsar_slice_prefetch.sv",
      "build/eco/src/rtl/bsar_slice_refill.sv",
      "build/eco/src/rtl/bsar_slice_region.sv",
      "build/eco/src/rtl/bsar_slice_regs.sv",
      "build/eco/src/rtl/bsar_slice_release.sv",
      "build/eco/src/rtl/bsar_slice_wbuf.sv",
      "build/eco/src/rtl/bsar_sram_256x128.sv",
      "build/eco/src/rtl/bsar_sync.sv",
      "build/eco/src/rtl/bsar_top.sv",
      "build/eco/src/rtl/bsar_top_init.sv",
      "build/eco/src/rtl/bsar_top_regs.sv",
      "build/eco/src/tb/bsar_ref_pkg.sv",
      "build/eco/src/tb/bsar_tb.sv"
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
  "model": "build/eco/src/tb/bsar_ref_pkg.sv",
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
