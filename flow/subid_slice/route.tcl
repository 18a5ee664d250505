# ============================================================================
# route.tcl : slice global and detailed routing, fill
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/cts.odb

# Estimates of wires then foretell the extraction of the routed slice. The
# kit's wire values alone put a descriptor input at a third of its routed
# capacitance, and hold repair padded it for wire that was not there.
set_extraction_rules_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 carries the cells' pin access and keeps back the most. The descriptor
# bits run east along the north edge on M6 from pins over the SRAM columns,
# and a uniform 0.25 left 438 tracks of overflow there, so M6 keeps back
# only a tenth.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
global_route \
  -allow_congestion \
  -congestion_report_file $results/route.congestion.rpt
write_congestion $results route {M2 M3 M4 M5 M6}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The SDC is read again on the routed estimates, so that its port references
# come from arrivals with the clock wires. The 6 ps hold margin is laid here,
# before detailed routing, at the ends under it only. Padding the ends that
# meet it narrowly put 837 buffers into the crowded north band.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -few_cells
repair_hold_misses 6
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $results/route.global.endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $results/route.global.hold.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF holds no antenna rules, so this finds nothing today. It stays
# for a LEF that gains them.
repair_antennas -jumper_only
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Nothing above M6, which the top crosses on M7.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M6 \
  -output_drc           $results/route.drc.rpt \
  -verbose              1

# ----------------------------------------------------------------------------
# Slew, setup and hold on extracted wires
# ----------------------------------------------------------------------------
# A few long nets pass the 320 ps slew limit and setup on the tap inputs
# reads worse once routed, so both are repaired on the extracted wires. The
# router then reroutes the changed nets and the nets around them in the
# crowded north band, which took back all that the repair had gained and up
# to 100 ps more, so each round is routed and extracted again and a round
# that leaves timing worse is undone. The hold margin was laid on the global
# routes, so hold takes buffers here only at ends that miss it. Slew keeps a
# tenth in hand for the nets that the router moves. Extraction goes on past
# faults of the route, as in final.tcl.
repair_on_routed_wires $platform/rcx_patterns.rules 6 $results/route.drc.rpt

# ----------------------------------------------------------------------------
# Hold after the reroute
# ----------------------------------------------------------------------------
# A reroute moves the coupling of the nets beside the changed ones, and once
# took tap inputs from 6 ps of hold to 3 ps. Ends that still miss the margin
# take buffers here, and only their nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing -allow_connection_faults
if {[sta::worst_slack -min] < 6} {
  global_route -start_incremental
  repair_hold_misses 6
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M6 \
    -output_drc           $results/route.drc.rpt \
    -verbose              1
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavour has its own implant, and a gap takes a filler of
# the flavour beside it.
filler_placement {
  FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_figures $results route
save_stage $results route
