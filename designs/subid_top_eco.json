{
  "top": "subid_top",
  "files": [
    "build/eco/rtl/subid_pkg.sv",
    "build/eco/rtl/subid_clock_gate.sv",
    "build/eco/rtl/subid_payload_register.sv",
    "build/eco/rtl/subid_round_robin.sv",
    "build/eco/rtl/subid_dispatch.sv",
    "build/eco/rtl/subid_event_counter.sv",
    "build/eco/rtl/subid_sync.sv",
    "build/eco/rtl/subid_reg_file.sv",
    "build/eco/rtl/subid_config_stage.sv",
    "build/eco/rtl/subid_queue.sv",
    "build/eco/rtl/subid_write_request_stage.sv",
    "build/eco/rtl/subid_request_crossbar.sv",
    "build/eco/rtl/subid_reset.sv",
    "build/eco/rtl/subid_response_crossbar.sv",
    "build/eco/rtl/subid_result_chain_skid.sv",
    "build/eco/rtl/subid_result_chain_stage.sv",
    "build/eco/rtl/subid_result_chain.sv",
    "build/eco/rtl/subid_punt_queue.sv",
    "build/eco/rtl/subid_token_buckets.sv",
    "build/eco/rtl/subid_result_merge.sv",
    "build/eco/rtl/subid_ring_node.sv",
    "build/eco/rtl/subid_bank_channel.sv",
    "build/eco/rtl/subid_key_hash.sv",
    "build/eco/rtl/subid_sram.sv",
    "build/eco/rtl/subid_bank.sv",
    "build/eco/rtl/subid_digest.sv",
    "build/eco/rtl/subid_engine_slot.sv",
    "build/eco/rtl/subid_engine.sv",
    "build/eco/rtl/subid_slice_merge.sv",
    "build/eco/rtl/subid_slice.sv",
    "build/eco/rtl/subid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "subid_tb",
    "files": [
      "build/eco/model/subid_model_pkg.sv",
      "build/eco/tb/subid_tb.sv"
    ],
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
      "+test=strict",
      "+test=generation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/subid_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "subid_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/subid_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
