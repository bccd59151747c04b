{
  "top": "keta_mrp",
  "files": [
    "rtl/mrp_pkg.sv",
    "rtl/mrp_sram.sv",
    "rtl/mrp_clock_gate.sv",
    "rtl/mrp_sync.sv",
    "rtl/mrp_reset_sync.sv",
    "rtl/mrp_reset_release.sv",
    "rtl/mrp_slice_valid.sv",
    "rtl/mrp_slice_pick.sv",
    "rtl/mrp_slice_rings.sv",
    "rtl/mrp_slice_contexts.sv",
    "rtl/mrp_slice.sv",
    "rtl/mrp_regs_reset_cross.sv",
    "rtl/mrp_apb_slave.sv",
    "rtl/mrp_regs_ring_check.sv",
    "rtl/mrp_regs_core.sv",
    "rtl/mrp_regs.sv",
    "rtl/mrp_request_port.sv",
    "rtl/mrp_request_buffer.sv",
    "rtl/mrp_tenant_state.sv",
    "rtl/mrp_scheduler.sv",
    "rtl/mrp_context_table.sv",
    "rtl/mrp_move_control.sv",
    "rtl/mrp_ring_config.sv",
    "rtl/mrp_slot_pipeline.sv",
    "rtl/mrp_strip_merge.sv",
    "rtl/mrp_final_merge.sv",
    "rtl/mrp_result_port.sv",
    "rtl/mrp_spill_streamer.sv",
    "rtl/keta_mrp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keta_mrp_tb",
    "files": [
      "tb/mrp_tb_model.sv",
      "tb/mrp_tb_engine.sv",
      "tb/keta_mrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=long_list",
      "+test=room",
      "+test=results_stall",
      "+test=spill",
      "+test=busy",
      "+test=registers",
      "+test=resets",
      "+test=vectors",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/keta_mrp_model.py",
  "macros": [
    "fakeram_256x128",
    "mrp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/keta_mrp/config.mk",
    "sdc": [
      "constraints/keta_mrp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
