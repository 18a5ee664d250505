# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  foreach lef $::env(FLOW_BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(FLOW_DEF)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The floorplan is shown with its power grid, later stages with cells and
# pins alone, since the straps would cover the cells at this scale.
set options {}
if {$::env(FLOW_VIEW) eq "cells"} {
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
  }
}
save_image -width 1600 {*}$options $::env(FLOW_IMAGE)
