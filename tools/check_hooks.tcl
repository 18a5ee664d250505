# ============================================================================
# check_hooks.tcl : check steps that need the router's own commands
# ============================================================================

# Opens by metal alone
# Counts opens, dead ends and rings of the wiring of every net.
proc wiring_faults {} {
  return [check_wiring]
}
