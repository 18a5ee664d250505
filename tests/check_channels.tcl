# ============================================================================
# check_channels.tcl : channels and spine between the placed slices
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set most_um 12.0

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "subid_slice"} {
    lappend slices [box $inst]
  }
}
check slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices placed, 8 wanted"

# Rows by their south edge, from north to south, each held west to east.
set rows [dict create]
foreach slice $slices {
  dict lappend rows [format %.3f [lindex $slice 1]] $slice
}
set row_keys [lsort -real -decreasing [dict keys $rows]]
set spines {}
set widths_ok 1
foreach key $row_keys {
  set row [lsort -real -index 0 [dict get $rows $key]]
  if {[llength $row] != 2} {
    set widths_ok 0
    continue
  }
  lappend spines [expr {[lindex $row 1 0] - [lindex $row 0 2]}]
}
check slice_rows [expr {[llength $row_keys] == 4 && $widths_ok}] \
  "[llength $row_keys] rows of slices, two columns of four wanted"

set spine_ok [expr {[llength $spines] > 0}]
foreach width $spines {
  if {$width <= 0.0 || $width > $most_um + 0.0005} {
    set spine_ok 0
  }
}
check spine $spine_ok "spine [lmap width $spines { format %.3f $width }] um, above 0 and at most $most_um"

# A channel is the gap between the lowest south edge of one row and the
# highest north edge of the row below.
set channels {}
for {set index 1} {$index < [llength $row_keys]} {incr index} {
  set upper [dict get $rows [lindex $row_keys [expr {$index - 1}]]]
  set lower [dict get $rows [lindex $row_keys $index]]
  set south [tcl::mathfunc::min {*}[lmap slice $upper { lindex $slice 1 }]]
  set north [tcl::mathfunc::max {*}[lmap slice $lower { lindex $slice 3 }]]
  lappend channels [expr {$south - $north}]
}
set channel_ok [expr {[llength $channels] == 3}]
foreach height $channels {
  if {$height <= 0.0 || $height > $most_um + 0.0005} {
    set channel_ok 0
  }
}
check channels $channel_ok "channels [lmap height $channels { format %.3f $height }] um, above 0 and at most $most_um"
finish
