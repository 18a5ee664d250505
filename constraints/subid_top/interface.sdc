# ============================================================================
# interface.sdc : top port drivers, loads and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Descriptor interface, north edge
# ----------------------------------------------------------------------------
# The parser's last stage ends late on the far side of the die, so 461 ps
# (65% of the period) lie outside in both directions.
set_input_delay  {*}$core_outside -max 461 [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_outside -max 461 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0   [get_ports desc_ready]

# ----------------------------------------------------------------------------
# Result interface, south edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 320 [get_ports result_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports result_ready]
set_output_delay {*}$core_outside -max 320 [get_ports {result_valid result_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {result_valid result_data*}]

# ----------------------------------------------------------------------------
# Punt interface, south edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 285 [get_ports punt_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports punt_ready]
set_output_delay {*}$core_outside -max 285 [get_ports {punt_valid punt_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {punt_valid punt_data*}]

# ----------------------------------------------------------------------------
# Register ring, west edge, on ring_clk
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data*}]
