{
  "top": "sba_slice",
  "files": [
    "rtl/sba_slice.v",
    "rtl/write_path.v",
    "rtl/write_queue.v",
    "rtl/storage_latch.v",
    "rtl/parity_engine.v",
    "rtl/inflight_entry.v",
    "rtl/inflight_table.v",
    "rtl/read_path.v",
    "rtl/bist_collar.v",
    "rtl/sram_sp_512x64.v",
    "rtl/sram_tp_256x32.v",
    "rtl/clock_gate.v",
    "rtl/clock_gate_low.v",
    "rtl/reset_sync.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sba_tb",
    "files": [
      "rtl/apb_regs.v",
      "rtl/clock_mux.v",
      "rtl/clock_reset.v",
      "rtl/core_ctrl.v",
      "rtl/drain_sched.v",
      "rtl/drive_egress.v",
      "rtl/host_ingress.v",
      "rtl/lockstep_check.v",
      "rtl/mbist_ctrl.v",
      "rtl/sba_top.v",
      "rtl/seg_alloc.v",
      "rtl/spine_stage.v",
      "rtl/stripe_entry.v",
      "rtl/stripe_table.v",
      "rtl/sync_2ff.v",
      "tb/sba_tb_pkg.sv",
      "tb/sba_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=serial_members +seed=3",
      "+test=pending_hits +seed=4",
      "+test=seventeenth +seed=5",
      "+test=tag_errors +seed=6",
      "+test=drive_stalls +seed=7",
      "+test=completions +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=mbist +seed=11",
      "+test=resets +seed=12",
      "+test=test_mode +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sba_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sba_slice/setup.tcl",
    "sdc": [
      "constraints/sba_slice_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
