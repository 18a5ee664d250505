# ============================================================================
# sdc.tcl : top constraints of one mode for hand-off
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/final.odb

# The port budgets take their reference register from the extracted clock
# arrivals, so the written file holds this layout's reference pins and
# reads without the sign-off helper.
foreach corner $corners {
  read_spef -corner $corner $results/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(FLOW_SDC)]]
write_sdc $results/final_$mode.sdc
