{
  "top": "weaver_gc",
  "files": [
    "rtl/weaver_pkg.sv",
    "rtl/weaver_bank.sv",
    "rtl/weaver_bank_directory.sv",
    "rtl/weaver_bank_lru.sv",
    "rtl/weaver_bank_queue.sv",
    "rtl/weaver_bank_slots.sv",
    "rtl/weaver_bist_collar.sv",
    "rtl/weaver_bist_ctrl.sv",
    "rtl/weaver_bist_stage.sv",
    "rtl/weaver_clock_gate.sv",
    "rtl/weaver_csr.sv",
    "rtl/weaver_gc.sv",
    "rtl/weaver_l2_arb.sv",
    "rtl/weaver_mcast_queue.sv",
    "rtl/weaver_port_slice.sv",
    "rtl/weaver_quiesce.sv",
    "rtl/weaver_request_stage.sv",
    "rtl/weaver_reset_sync.sv",
    "rtl/weaver_rsp_sched.sv",
    "rtl/weaver_sram_data.sv",
    "rtl/weaver_sram_stage.sv",
    "rtl/weaver_sram_tag.sv",
    "rtl/weaver_staging.sv",
    "rtl/weaver_transport.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weaver_tb",
    "files": [
      "tb/models/weaver_fault_pkg.sv",
      "model/weaver_ref_pkg.sv",
      "tb/weaver_tb_pkg.sv",
      "tb/weaver_tb_core_agent.sv",
      "tb/weaver_tb_port_check.sv",
      "tb/weaver_tb_l2_model.sv",
      "tb/weaver_tb_csr_master.sv",
      "tb/weaver_tb_scoreboard.sv",
      "tb/weaver_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=modes",
      "+test=resets",
      "+test=merge",
      "+test=credit_stall",
      "+test=staging",
      "+test=staging_held_by_stalled_core",
      "+test=l2_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/weaver_ref_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeram7_64x256",
    "weaver_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/weaver_gc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
