# ============================================================================
# setup.tcl : top views, layers and run settings
# ============================================================================

set design   subid_top
set results  $::env(FLOW_RESULTS)
set platform $::env(FLOW_PLATFORM)
set blocks   $::env(FLOW_BLOCKS)
set common   [file join [file dirname [info script]] .. common]

set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each slice is the placed slice's abstract and its timing view per corner.
set corners    {slow fast}
set block_lefs [list $blocks/subid_slice.lef]
set block_libs [dict create]
foreach corner $corners {
  dict set block_libs $corner [list $blocks/subid_slice_$corner.lib]
}
source $common/platform.tcl
source $common/scan.tcl
source $common/stage.tcl
source $common/regions.tcl
source $common/repeaters.tcl
source $common/lanes.tcl
source [file join [file dirname [info script]] ports.tcl]
source $::env(FLOW_HOOKS)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The top routes up to M7, and over a slice on M7 alone.
set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical   M5
