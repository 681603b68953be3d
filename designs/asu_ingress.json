{
  "top": "asu_ingress",
  "files": [
    "rtl/common/asu_pkg.sv",
    "rtl/common/asu_clock_gate.sv",
    "rtl/common/asu_data_macro.sv",
    "rtl/common/asu_macro_clock_gate.sv",
    "rtl/common/asu_reset_sync.sv",
    "rtl/common/asu_sync.sv",
    "rtl/common/asu_tag_macro.sv",
    "rtl/ingress/asu_ingress.sv",
    "rtl/ingress/asu_matrix_arbiter.sv",
    "rtl/ingress/asu_plane_receiver.sv",
    "rtl/ingress/asu_plane_transmitter.sv",
    "rtl/ingress/asu_request_allocator.sv",
    "rtl/ingress/asu_request_buffer.sv",
    "rtl/ingress/asu_response_lists.sv",
    "rtl/ingress/asu_response_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "asu_tb",
    "files": [
      "rtl/bank/asu_bank.sv",
      "rtl/bank/asu_bank_data_array.sv",
      "rtl/bank/asu_bank_evict_buffer.sv",
      "rtl/bank/asu_bank_fill_buffer.sv",
      "rtl/bank/asu_bank_forward.sv",
      "rtl/bank/asu_bank_fp_add.sv",
      "rtl/bank/asu_bank_fp_lane.sv",
      "rtl/bank/asu_bank_input_queue.sv",
      "rtl/bank/asu_bank_int_alu.sv",
      "rtl/bank/asu_bank_issue.sv",
      "rtl/bank/asu_bank_miss_unit.sv",
      "rtl/bank/asu_bank_pipeline.sv",
      "rtl/bank/asu_bank_replay_queue.sv",
      "rtl/bank/asu_bank_tag_array.sv",
      "rtl/top/asu_axi_arbiter.sv",
      "rtl/top/asu_axi_fill_queue.sv",
      "rtl/top/asu_axi_read_path.sv",
      "rtl/top/asu_axi_unit.sv",
      "rtl/top/asu_axi_write_path.sv",
      "rtl/top/asu_axi_write_table.sv",
      "rtl/top/asu_registers.sv",
      "rtl/top/asu_ring_node.sv",
      "rtl/top/asu_status_counter.sv",
      "rtl/top/asu_top.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/fakeram7_64x28.sv",
      "tb/asu_ref_pkg.sv",
      "tb/asu_tb_pkg.sv",
      "tb/asu_axi_memory.sv",
      "tb/asu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_address",
      "+test=latency",
      "+test=misses",
      "+test=replay_full",
      "+test=axi",
      "+test=credits",
      "+test=core_reset",
      "+test=ring",
      "+test=random",
      "+test=hotspot",
      "+test=cases"
    ],
    "instance": "dut.u_ingress"
  },
  "spec": "doc/spec.rst",
  "model": "tb/asu_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asu_ingress.cfg.tcl",
    "sdc": [
      "flow/constraints/asu_ingress.func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
