# ============================================================================
# abstract.tcl : slice LEF and timing view for one corner
# ============================================================================

set design     subid_slice
set results    $::env(FLOW_RESULTS)
set platform   $::env(FLOW_PLATFORM)
set corner     $::env(FLOW_CORNER)
set common     [file join [file dirname [info script]] .. common]

set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner only: with several loaded, a view takes the slow corner's
# clock-to-output at the fast corner and hides hold misses at the top.
set corners    [list $corner]
set block_lefs {}
set block_libs [dict create $corner {}]
source $common/platform.tcl

read_db $results/final.odb
read_spef -corner $corner $results/final_$corner.spef

# The port drivers would be counted into every arc of the view. The port
# loads are timed right only once the parasitics are read again.
set ::without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner $corner $results/final_$corner.spef

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib

# The top crosses the slice on M7 only, so every layer up to M6 is closed.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
