# ============================================================================
# clock_skew.tcl : clock arrival at every register of both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

# Every register clock pin of core_clk must lie within 35 ps of the mean
# arrival (5% of 709 ps), and no arrival may exceed 300 ps.
set most_deviation_ps 35.45
set most_insertion_ps 300.0

if {$clock_kind ne "propagated"} {
  puts "FAIL setup: clock arrival needs propagated clocks"
  exit 1
}

# Flip-flops of both levels and the SRAMs' clock pins
set pins [all_registers -clock_pins -clock core_clk]
foreach pin [get_pins -hierarchical */clk] {
  if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x128"} {
    lappend pins $pin
  }
}

# Macro clock pins can be among the registers already, so each pin counts
# once.
set seen [dict create]
set groups [dict create]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL setup: no arrival at $name"
    exit 1
  }
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
    set group [expr {[string match */clk $name] ? "$slice.sram" : $slice}]
  } else {
    set group top
  }
  dict lappend groups $group $arrival
}

set all [concat {*}[dict values $groups]]
set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set deviation [expr {max($latest - $mean, $mean - $earliest)}]

set handle [open $out w]
puts $handle [format "%-16s %8s %10s %10s %10s" group pins earliest mean latest]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts $handle [format "%-16s %8d %10.2f %10.2f %10.2f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]]
}
puts $handle [format "%-16s %8d %10.2f %10.2f %10.2f" all [llength $all] $earliest $mean $latest]
puts $handle [format "skew_ps %.2f  deviation_ps %.2f  insertion_ps %.2f  corner %s" \
  [expr {$latest - $earliest}] $deviation $latest $corner]
close $handle

set failed 0
if {$deviation > $most_deviation_ps} {
  puts [format "FAIL skew: an arrival %.2f ps from the mean, at most %.2f" $deviation $most_deviation_ps]
  incr failed
} else {
  puts [format "PASS skew: every arrival within %.2f ps of the mean" $deviation]
}
if {$latest > $most_insertion_ps} {
  puts [format "FAIL insertion: latest arrival %.2f ps, at most %.0f" $latest $most_insertion_ps]
  incr failed
} else {
  puts [format "PASS insertion: latest arrival %.2f ps" $latest]
}
if {$failed > 0} {
  exit 1
}
