# ============================================================================
# layout_hooks.tcl : layout steps that need the router's own commands
# ============================================================================

# Layer range of single nets
# OpenROAD sets layer ranges only for all signal or all clock nets, so the
# planned repeater runs and the clock trunk take the router's per-net range.
proc restrict_routing_layers {names bottom top} {
  if {[llength $names] == 0} {
    return
  }
  set_net_routing -layers $bottom-$top [get_nets $names]
}

# Hold repair of the ends that miss
# The router's hold repair also pads every end that meets the margin only
# narrowly. On routed wires that padding put over 1,000 buffers on ends that
# already met 6 ps, and the reroute of their nets cost setup, so a routed
# design takes buffers only where hold misses the margin.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair rounds on the routed design
# Each round repairs on extracted wires, routes the changed nets and
# extracts again, and a round that leaves timing worse is taken back.
proc repair_on_routed_wires {rules hold_margin drc_report} {
  repair_routed_timing \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults] \
    -design_args  {-slew_margin 10} \
    -hold_args    {-hold_missed_only} \
    -route_args   [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report]
}
