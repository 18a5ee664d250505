rtl/subid_pkg.sv
rtl/subid_clock_gate.sv
rtl/subid_payload_register.sv
rtl/subid_round_robin.sv
rtl/subid_dispatch.sv
rtl/subid_event_counter.sv
rtl/subid_sync.sv
rtl/subid_reg_file.sv
rtl/subid_config_stage.sv
rtl/subid_queue.sv
rtl/subid_write_request_stage.sv
rtl/subid_request_crossbar.sv
rtl/subid_reset.sv
rtl/subid_response_crossbar.sv
rtl/subid_result_chain_skid.sv
rtl/subid_result_chain_stage.sv
rtl/subid_result_chain.sv
rtl/subid_punt_queue.sv
rtl/subid_token_buckets.sv
rtl/subid_result_merge.sv
rtl/subid_ring_node.sv
rtl/subid_bank_channel.sv
rtl/subid_key_hash.sv
rtl/subid_sram.sv
rtl/subid_bank.sv
rtl/subid_digest.sv
rtl/subid_engine_slot.sv
rtl/subid_engine.sv
rtl/subid_slice_merge.sv
rtl/subid_slice.sv
rtl/subid_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tests/fourstate/fourstate_top_tb.sv
