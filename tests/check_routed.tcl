# ============================================================================
# check_routed.tcl : router violations and unrouted nets
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] .. tools check_hooks.tcl]

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------
# A signal or clock net with two or more pins and no wire. Supplies are
# special nets and the grid check of sign-off judges them.
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check wired [expr {$nets > 0 && [llength $unrouted] == 0}] \
  "[llength $unrouted] of $nets nets with two or more pins have no wire [lrange $unrouted 0 4]"

# ----------------------------------------------------------------------------
# Opens and router violations
# ----------------------------------------------------------------------------
# The router's own rule check on the final wires, as the router counts
# them, so that a mend after the last routing call is counted too.
set opens [wiring_faults]
check connected [expr {$opens == 0}] "$opens opens, dead ends or rings in the wiring"

set report $::env(FLOW_RESULTS)/routed.drc.rpt
drt::check_drc -output_file $report -fixed_pairs off -fixed_pairs_spacing off
set handle [open $report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^violation type:} $text]
set kinds {}
foreach {match kind} [regexp -all -inline -line {^violation type: (.*)$} $text] {
  dict incr kinds $kind
}
check router_violations [expr {$violations == 0}] "$violations violations ($kinds) in [file tail $report]"
finish
