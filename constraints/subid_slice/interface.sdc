# ============================================================================
# interface.sdc : slice port drivers, loads and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Set ::without_drivers to 1 when writing the slice's timing views, which
# would otherwise count the driving buffer into every arc.
if {![info exists ::without_drivers] || !$::without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Every data port is registered at the slice edge, so inside the slice an
# input needs only a buffer, setup and uncertainty, and an output only
# clock-to-output and a buffer, about 150 ps at SS with derates. The slice
# keeps 213 ps (30% of 709 ps) for that and leaves 496 ps to the top, which
# holds the launching or capturing register in the spine and the transport
# along it (edges 1, 2 and 7 of the lookup round trip).
set edge_inputs [get_ports {
  tap_valid tap_engine* tap_data*
  lookup_req_credit lookup_rsp_valid lookup_rsp_data*
  bank_req_valid bank_req_write bank_req_slice* bank_req_data*
  engine_result_credit cfg_valid cfg_command* cfg_data*
}]
set edge_outputs [get_ports {
  credit_return* lookup_req_valid_* lookup_req_bank_* lookup_req_data*
  bank_rsp_valid_* bank_rsp_slice_* bank_rsp_data*
  engine_result_valid engine_result_data* cfg_sweep_done
}]
# Each edge input is launched by a register of the top, whose clock-to-output
# alone is over 30 ps at FF in every flavour used, so the earliest arrival is
# taken as 20 ps. At 0 ps the hold padding on the inputs cost about 80 ps of
# setup at SS. Flat timing across both levels checks the real hold margin.
set_input_delay  {*}$core_outside -max 496 $edge_inputs
set_input_delay  {*}$core_outside -min 20  $edge_inputs
set_output_delay {*}$core_outside -max 496 $edge_outputs
set_output_delay {*}$core_outside -min 0   $edge_outputs

# The reset fans out to every control register of the slice, and the tied
# position feeds the engines' decoding, so both keep half the period inside.
set_input_delay  {*}$core_outside -max 354 [get_ports {rst_n slice_id*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {rst_n slice_id*}]
