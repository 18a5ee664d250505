# ============================================================================
# route.tcl : top global and detailed routing, repair and fill
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The same margins as the first global route after placement, so that the
# congestion maps of both stages compare.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.50
set_global_routing_layer_adjustment M7 0.35
limit_beside_blocks $block 0.2
global_route \
  -allow_congestion \
  -congestion_report_file $results/route.congestion.rpt
write_congestion $results route {M2 M3 M4 M5 M6 M7}

# Detailed routing of a die that still overflows ends with violations by
# the hundred thousand, and its later passes only trade one for another. The
# top without overflow did the same along the spine (run 14: 163,872
# violations after the first optimization pass, 1,775,242 after the second),
# so every top route stops after the first optimization pass, which left the
# fewest, for a database to measure and to hand over as it stands, until the
# spine's demand is cut.
set handle [open $results/route.congestion]
regexp {all\s+overflow\s+(\d+) tracks\s+gcells over\s+([0-9.]+)%} [read $handle] -> overflow share
close $handle
save_stage $results route_global
puts "route: $overflow tracks over in $share% of the gcells; detailed routing up to the first optimization pass"
set route_passes {-droute_end_iter 1}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The SDC is read again on the routed estimates, so that its port references
# come from arrivals with the clock wires.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $results/route.drc.rpt \
  {*}$route_passes

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers come in all three flavours, so that a gap can take the implant
# of the cells beside it. Decap cells are left out.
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
report_checks -path_delay max -group_path_count 10 -format end > $results/route.endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/route.endpoints.rpt
write_figures $results route
save_stage $results route
