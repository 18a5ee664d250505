# ============================================================================
# check_slvt.tcl : SLVT share of a level's own cells
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set most_percent 35.0

# Each level counts its own cells, so the top leaves the slices out.
set count [dict create R 0 L 0 SL 0]
set other {}
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr count $flavour
  } else {
    lappend other $name
  }
}
set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set share [expr {100.0 * [dict get $count SL] / max(1, $cells)}]

check cells_read [expr {$cells > 0 && [llength $other] == 0}] \
  "$cells cells of a known flavour, [llength $other] of none [lrange [lsort -unique $other] 0 3]"
check slvt_share [expr {$cells > 0 && $share <= $most_percent}] \
  [format "RVT %d  LVT %d  SLVT %d (%.1f%%), at most %.0f%%" \
    [dict get $count R] [dict get $count L] [dict get $count SL] $share $most_percent]
finish
