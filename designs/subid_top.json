{
  "top": "subid_top",
  "files": [
    "rtl/subid_pkg.sv",
    "rtl/subid_clock_gate.sv",
    "rtl/subid_payload_register.sv",
    "rtl/subid_round_robin.sv",
    "rtl/subid_dispatch.sv",
    "rtl/subid_event_counter.sv",
    "rtl/subid_sync.sv",
    "rtl/subid_reg_file.sv",
    "rtl/subid_config_stage.sv",
    "rtl/subid_queue.sv",
    "rtl/subid_write_request_stage.sv",
    "rtl/subid_request_crossbar.sv",
    "rtl/subid_reset.sv",
    "rtl/subid_response_crossbar.sv",
    "rtl/subid_result_chain_skid.sv",
    "rtl/subid_result_chain_stage.sv",
    "rtl/subid_result_chain.sv",
    "rtl/subid_punt_queue.sv",
    "rtl/subid_token_buckets.sv",
    "rtl/subid_result_merge.sv",
    "rtl/subid_ring_node.sv",
    "rtl/subid_bank_channel.sv",
    "rtl/subid_key_hash.sv",
    "rtl/subid_sram.sv",
    "rtl/subid_bank.sv",
    "rtl/subid_digest.sv",
    "rtl/subid_engine_slot.sv",
    "rtl/subid_engine.sv",
    "rtl/subid_slice_merge.sv",
    "rtl/subid_slice.sv",
    "rtl/subid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "subid_tb",
    "files": ["model/subid_model_pkg.sv", "tb/subid_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=race",
      "+test=reset",
      "+test=pulse",
      "+test=ring",
      "+test=bucket",
      "+test=latency",
      "+test=fill",
      "+test=table",
      "+test=generation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/subid_model_pkg.sv",
  "macros": ["fakeram_256x128", "subid_slice"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/subid_top/func.sdc"]
  },
  "goal": {"figure": "bench_descriptors_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
