# ============================================================================
# final.tcl : top extraction, final timing and hand-off views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/route.odb

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Verilog forbids a wire and a cell of one name, which the detour repeaters
# and the clock root of the placement and tree stages give their outputs.
# Such a net takes a suffix before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their cells"

# Repeaters on a port's wire were named after the port's bit, such as
# scan_out[14]_run_1, which netlist readers take for a bit of a bus. Their
# cells and nets lose the brackets.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {\]_run_} $name]} {
    $object rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
puts "final: $renamed cells and nets renamed without brackets"

# A run of repeaters towards an output port leaves the port on the last
# repeater's net, which the netlist then joins to the port by an assign.
# Some netlist readers merge the two sides of such an assign with the run's
# input, so the port's net takes the port's name back.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename [string map {[ _ ] _} $name]_feed
  }
  $net rename $name
  incr renamed
}
puts "final: $renamed port nets given their port's name"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# Database and DEF are saved ahead of extraction. Fill and taps carry no
# logic and stay out of the netlist.
save_stage $results final
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's rules hold one model, so both corners get the same wires and
# differ in their cells alone. Each corner still gets a file of its own.
# A top routed while it still overflows keeps shorts and opens, which the
# router's report lists; extraction then goes on past them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner $corners {
  write_spef $results/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The SDC takes its port references from the extracted clock arrivals, and
# the port loads count only once the parasitics are read after it.
foreach corner $corners {
  read_spef -corner $corner $results/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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
close [open $report w]
foreach corner $corners {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $report
  report_clock_skew -setup -corner $corner -include_internal_latency -digits 1 >> $report
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $report
}
write_figures $results final
