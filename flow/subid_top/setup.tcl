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

# ----------------------------------------------------------------------------
# Repairs for both modes
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en low, and the repair leaves the
# nets of a constant port with all their loads, so the scan enable tree
# reached 4.1 ns of slew at SS (run 20). It switches in shift mode, so its
# case is lifted while slew and load are repaired.
proc repair_design_both_modes {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
