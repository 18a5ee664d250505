# ============================================================================
# scan.sdc : slice scan port budgets
# ============================================================================

# Each chain enters and leaves the slice through the top with no register
# between, so the slice takes half the period from its pins.
set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]
