# ============================================================================
# setup.tcl : slice views, layers and run settings
# ============================================================================

set design   subid_slice
set results  $::env(FLOW_RESULTS)
set platform $::env(FLOW_PLATFORM)
set common   [file join [file dirname [info script]] .. common]

set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set corners    {slow fast}
set block_lefs {}
set block_libs [dict create slow {} fast {}]
source $common/platform.tcl
source $common/scan.tcl
source $common/stage.tcl
source $common/lanes.tcl
source $::env(FLOW_HOOKS)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The slice routes on M1 to M6. The top crosses it on M7 only.
set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical   M5
