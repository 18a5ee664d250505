# ============================================================================
# check_utilization.tcl : slice outline and utilization of its core
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# The slice is sized so that cells and macros fill 56% of its core at the
# floorplan. Taps, tree and repairs only add to that, so a later database
# below 56% means a core larger than planned.
set least_percent 56.0

check outline [expr {[[$block getDieAreaPolygon] isRect] && [[$block getCoreAreaPolygon] isRect]}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_logic_cell $inst]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check utilization [expr {$macro_area > 0 && $utilization >= $least_percent}] \
  [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2, %.2f%%, at least %.0f%%" \
    $cell_area $macro_area $core_area $utilization $least_percent]
finish
