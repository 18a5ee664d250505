rtl/subid_pkg.sv
rtl/subid_clock_gate.sv
rtl/subid_bank_channel.sv
rtl/subid_key_hash.sv
rtl/subid_sram.sv
rtl/subid_bank.sv
rtl/subid_digest.sv
rtl/subid_engine_slot.sv
rtl/subid_engine.sv
rtl/subid_round_robin.sv
rtl/subid_slice_merge.sv
rtl/subid_slice.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tests/fourstate/fourstate_slice_tb.sv
