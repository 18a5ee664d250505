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
