# ============================================================================
# place.tcl : slice placement, scan chains and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $common/spares.tcl

read_db $results/floorplan.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Cells fill a fifth to a third of the room beside the SRAMs. A target
# density of 60% keeps each engine together and leaves room for the tree and
# repairs. The placer's own repairs leave scan_en to its tree below.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.60
unset_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Placed by the registers they serve and legalized with the rest. They come
# before the chains so that the spare flip-flops are stitched by location.
puts "place: [place_spares $block core_clk scan_en] spare cells"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Four chains on core_clk, stitched by location in bands of ten rows, each
# starting and ending at the scan pins on the north edge.
set chains [pair_synchronizers $block [chain_orders [scan_flops $block core_clk] 4 2700 north]]
set listed {}
foreach chain {0 1 2 3} {
  stitch_chain $block [lindex $chains $chain] scan_in\[$chain\] scan_out\[$chain\]
  puts "place: chain $chain holds [llength [lindex $chains $chain]] flip-flops"
  lappend listed [list chain$chain scan_in\[$chain\] scan_out\[$chain\] core_clk [llength [lindex $chains $chain]]]
}
write_chains $results/chains.txt $listed

# Functional mode holds scan_en by case analysis, so repairs add nothing to
# it, and it gets its own tree: 16 loads a leaf buffer, and six a branch
# buffer above them, since a branch level of 12 loads across the slice broke
# the 320 ps slew limit in shift mode. The repairs see no timing on these
# constant nets and took out 45 branch buffers for area, so the tree is kept
# from them.
puts "place: [buffer_tree $block scan_en BUFx4f_ASAP7_75t_R 16 BUFx12f_ASAP7_75t_R 6] buffers on scan_en"
set_dont_touch [get_cells scan_en_buffer_*]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $results/place.endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/place.timing.rpt
write_figures $results place
save_stage $results place

# ----------------------------------------------------------------------------
# First global route
# ----------------------------------------------------------------------------
# A trial route for congestion alone, above all in the compare channels.
set_global_routing_layer_adjustment M2-M6 0.25
global_route \
  -allow_congestion \
  -congestion_report_file $results/place.congestion.rpt
write_congestion $results place {M2 M3 M4 M5 M6}
