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

set handle [open $results/route.congestion]
regexp {all\s+overflow\s+(\d+) tracks\s+gcells over\s+([0-9.]+)%} [read $handle] -> overflow share
close $handle
save_stage $results route_global
puts "route: $overflow tracks over in $share% of the gcells"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The SDC is read again on the routed estimates, so that its port references
# come from arrivals with the clock wires. Slew and load are left as the
# tree stage repaired them: on global routes that repair buffered 6,319
# nets, most of them detours over the slices, and its 7,282 buffers in the
# channels and bands tripled the violations of the first detailed pass
# (run 20: 98,270 with it, 25,790 without).
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] block_clocks.tcl]
balance_block_clocks $block [lindex [dict get $block_libs slow] 0] core_clk -global_routing
detailed_placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A route of the whole die rises to some 78,000 violations over its first
# iterations, wherever it starts from, before it falls, and each call ends
# by itself once its count falls too slowly. The first call stops after its
# first optimization pass, and each later call goes on from the wires that
# the last one left (run 20: 26,350, then 2,929, then 141). The route ends
# when a call gains nothing.
proc route_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_layers -output_drc $results/route.drc.rpt -droute_end_iter 1
set violations [route_violations $results/route.drc.rpt]
puts "route: $violations violations after the first optimization pass"
for {set call 1} {$call <= 3 && $violations > 0} {incr call} {
  detailed_route {*}$route_layers -output_drc $results/route.drc.rpt -droute_end_iter 30
  set left [route_violations $results/route.drc.rpt]
  puts "route: $left violations after call $call"
  if {$left >= $violations} {
    set violations $left
    break
  }
  set violations $left
}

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
