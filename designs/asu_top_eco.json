{
  "top": "asu_top",
  "files": [
    "build/eco/src/rtl/common/asu_pkg.sv",
    "build/eco/src/rtl/common/asu_clock_gate.sv",
    "build/eco/src/rtl/common/asu_data_macro.sv",
    "build/eco/src/rtl/common/asu_macro_clock_gate.sv",
    "build/eco/src/rtl/common/asu_reset_sync.sv",
    "build/eco/src/rtl/common/asu_sync.sv",
    "build/eco/src/rtl/common/asu_tag_macro.sv",
    "build/eco/src/rtl/ingress/asu_ingress.sv",
    "build/eco/src/rtl/ingress/asu_matrix_arbiter.sv",
    "build/eco/src/rtl/ingress/asu_plane_receiver.sv",
    "build/eco/src/rtl/ingress/asu_plane_transmitter.sv",
    "build/eco/src/rtl/ingress/asu_request_allocator.sv",
    "build/eco/src/rtl/ingress/asu_request_buffer.sv",
    "build/eco/src/rtl/ingress/asu_response_lists.sv",
    "build/eco/src/rtl/ingress/asu_response_pool.sv",
    "build/eco/src/rtl/bank/asu_bank.sv",
    "build/eco/src/rtl/bank/asu_bank_data_array.sv",
    "build/eco/src/rtl/bank/asu_bank_evict_buffer.sv",
    "build/eco/src/rtl/bank/asu_bank_fill_buffer.sv",
    "build/eco/src/rtl/bank/asu_bank_forward.sv",
    "build/eco/src/rtl/bank/asu_bank_fp_add.sv",
    "build/eco/src/rtl/bank/asu_bank_fp_lane.sv",
    "build/eco/src/rtl/bank/asu_bank_input_queue.sv",
    "build/eco/src/rtl/bank/asu_bank_int_alu.sv",
    "build/eco/src/rtl/bank/asu_bank_issue.sv",
    "build/eco/src/rtl/bank/asu_bank_miss_unit.sv",
    "build/eco/src/rtl/bank/asu_bank_pipeline.sv",
    "build/eco/src/rtl/bank/asu_bank_replay_queue.sv",
    "build/eco/src/rtl/bank/asu_bank_tag_array.sv",
    "build/eco/src/rtl/top/asu_axi_arbiter.sv",
    "build/eco/src/rtl/top/asu_axi_fill_queue.sv",
    "build/eco/src/rtl/top/asu_axi_read_path.sv",
    "build/eco/src/rtl/top/asu_axi_unit.sv",
    "build/eco/src/rtl/top/asu_axi_write_path.sv",
    "build/eco/src/rtl/top/asu_axi_write_table.sv",
    "build/eco/src/rtl/top/asu_registers.sv",
    "build/eco/src/rtl/top/asu_ring_node.sv",
    "build/eco/src/rtl/top/asu_status_counter.sv",
    "build/eco/src/rtl/top/asu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asu_tb",
    "files": [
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
      "+test=workload +revision=eco",
      "+test=same_address +revision=eco",
      "+test=latency +revision=eco",
      "+test=misses +revision=eco",
      "+test=replay_full +revision=eco",
      "+test=axi +revision=eco",
      "+test=credits +revision=eco",
      "+test=core_reset +revision=eco",
      "+test=ring +revision=eco",
      "+test=random +revision=eco",
      "+test=hotspot +revision=eco",
      "+test=cases +revision=eco"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/asu_ref_pkg.sv",
  "macros": [
    "asu_bank",
    "asu_ingress",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/asu_top.func.sdc"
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
