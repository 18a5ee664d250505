#!/usr/bin/env tclsh
# ============================================================================
# slvt_share.tcl : SLVT share of the cells of a netlist or DEF
# ============================================================================
# tclsh tests/slvt_share.tcl FILE [MOST_PERCENT]

set file         [lindex $argv 0]
set most_percent [expr {[llength $argv] > 1 ? [lindex $argv 1] : 35.0}]

set handle [open $file]
set text [read $handle]
close $handle

# Instances in Verilog, components in DEF
if {[string match *.def $file]} {
  set pattern {^\s*-\s+\S+\s+(\w+_ASAP7_75t_(R|L|SL))\M}
} else {
  set pattern {^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(}
}

# Taps, fill and decoupling cells are no logic
set count [dict create R 0 L 0 SL 0]
foreach {line cell flavour} [regexp -all -inline -line $pattern $text] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  dict incr count $flavour
}
set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$cells == 0} {
  puts "FAIL: no ASAP7 cells found in $file"
  exit 1
}

set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "cells %d  RVT %d  LVT %d  SLVT %d (%.1f%%)" $cells \
  [dict get $count R] [dict get $count L] [dict get $count SL] $share]
if {$share > $most_percent} {
  puts [format "FAIL: SLVT share %.1f%% is above %.1f%%" $share $most_percent]
  exit 1
}
puts [format "PASS: SLVT share %.1f%% is at most %.1f%%" $share $most_percent]
