# ============================================================================
# scan.sdc : top scan port budgets
# ============================================================================

# The slices' chains run from the top's scan pins to the slice pins with no
# register between, and each slice keeps half the period inside. The mode
# sets scan_budget, the delay outside: in shift, 3,000 ps (30% of the 10 ns
# shift period), which leaves the top 20% for its own wiring; in the
# functional mode, 71 ps (10% of the period).

# Chain 1 is the top's ring_clk chain. Chain 0 and the slices' chains run on
# core_clk.
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
  if {$chain != 1} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}

set_input_delay  {*}$core_outside -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0            [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0            [get_ports $core_scan_outputs]

set_input_delay  {*}$ring_outside -max $scan_budget [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[1]}]
