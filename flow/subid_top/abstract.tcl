# ============================================================================
# abstract.tcl : top LEF and timing view for one corner
# ============================================================================

set design     subid_top
set results    $::env(FLOW_RESULTS)
set views      $::env(FLOW_VIEWS)
set platform   $::env(FLOW_PLATFORM)
set blocks     $::env(FLOW_BLOCKS)
set corner     $::env(FLOW_CORNER)
set common     [file join [file dirname [info script]] .. common]

set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner only, as for the slice: with several loaded, the fast view
# takes the slow corner's clock-to-output. The slices are timed by the
# views in FLOW_BLOCKS, which the ECO revision points at the ECO slice.
set corners    [list $corner]
set block_lefs [list $blocks/subid_slice.lef]
set block_libs [dict create $corner [list $blocks/subid_slice_$corner.lib]]
source $common/platform.tcl

read_db $results/final.odb
read_spef -corner $corner $results/final_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC gives every input a driving buffer, clocks included, and a
# timing model writer may add that buffer to each arc. The SDC is read with
# set_driving_cell turned into a no-op, as the slice's is without drivers.
# The port loads count only once the parasitics are read again after it.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef -corner $corner $results/final_$corner.spef

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The chip crosses the top on M8 and above, so every layer up to M7 is
# closed.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
