# ============================================================================
# final.tcl : slice extraction, netlist and timing at both corners
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/route.odb

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out fillers and taps, which have no
# function and no simulation model.
save_stage $results final
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner takes the same
# parasitics under its own name. Extraction goes on past an open or a short,
# so that the views and timing are still written for a route that the
# router's report shows with faults; sign-off's LVS and DRC judge them.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner {slow fast typical} {
  write_spef $results/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The SDC picks its reference pins from the extracted arrivals, and its port
# loads are timed right only once the parasitics are read again after it.
foreach corner $corners {
  read_spef -corner $corner $results/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner $corners {
  read_spef -corner $corner $results/final_$corner.spef
}
write_sdc $results/final.sdc

report_checks -path_delay max -group_path_count 10 -format end > $results/final.endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $results/final.hold.endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/final.timing.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $results/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final.electrical.rpt

set report $results/final.clock.rpt
file delete -force $report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $report
  report_clock_skew -setup -scenes $scene -digits 1 >> $report
  report_clock_skew -hold -scenes $scene -digits 1 >> $report
}
write_figures $results final
