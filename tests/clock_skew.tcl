# ============================================================================
# clock_skew.tcl : clock arrival and unshared clock delay, both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

# Every register clock pin of core_clk must lie within 35.45 ps of the mean
# arrival (5% of 709 ps). On a path across a slice boundary, the launch and
# capture clock delays after the last shared pin may add up to 709 ps, which
# the 5% derates turn into the same 35.45 ps.
set most_deviation_ps 35.45
set most_unshared_ps  709.0

if {$clock_kind ne "propagated"} {
  puts "FAIL setup: clock arrival needs propagated clocks"
  exit 1
}

# ----------------------------------------------------------------------------
# Arrival at every register
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Clock path of each sink
# ----------------------------------------------------------------------------
# The derates are taken off, so that A and B are nominal delays.
unset_timing_derate

proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# A clock net's path from its source port, as a list of driver pins, each
# with a flag that is set behind an odd number of inverters.
set chains [dict create]
set functions [dict create]
proc clock_chain {net} {
  global chains functions
  set name [$net getName]
  if {[dict exists $chains $name]} {
    return [dict get $chains $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} {
      puts "FAIL setup: clock net $name has no driver"
      exit 1
    }
    set chain [list [list [[lindex $ports 0] getName] 0]]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      puts "FAIL setup: the clock path of $name cannot be followed through [$inst getName] ($master)"
      exit 1
    }
    set output [$driver getMTerm]
    set key $master/[$output getName]
    if {![dict exists $functions $key]} {
      set library_pin [lindex [get_lib_pins */$key] 0]
      dict set functions $key [expr {$library_pin eq "" ? "" : [get_property $library_pin function]}]
    }
    set upstream [clock_chain [$input getNet]]
    set inverted [lindex $upstream end 1]
    if {[string match !* [dict get $functions $key]]} {
      set inverted [expr {!$inverted}]
    }
    set chain [concat $upstream [list [list [pin_name $driver] $inverted]]]
  }
  dict set chains $name $chain
  return $chain
}

# Rising arrival at a sink, or the matching edge at a pin of its path
set arrivals [dict create]
proc arrival {name edge} {
  global arrivals
  if {![dict exists $arrivals $name $edge]} {
    set pin [sta::find_pin $name]
    set value [expr {$pin in {"" NULL} ? "" : [get_property $pin arrival_max_$edge]}]
    if {![string is double -strict $value]} {
      puts "FAIL setup: no arrival at $name"
      exit 1
    }
    dict set arrivals $name $edge $value
  }
  return [dict get $arrivals $name $edge]
}

proc part {name} {
  return [expr {[regexp {^(u_slice[0-9]+)/} $name -> slice] ? $slice : "top"}]
}

# ----------------------------------------------------------------------------
# Register pairs across the slice boundaries
# ----------------------------------------------------------------------------
# Every path through a slice's data port starts at a register clock pin in
# the port's fan-in and ends at a register, SRAM or clock gate in its
# fan-out, whose clock pin captures. Scan ports are left out, because they
# carry data only in shift mode at 10 ns.
set pairs [dict create]
set crossing_ports 0
foreach slice $slices {
  foreach port [get_pins $slice/*] {
    set port_name [lindex [split [get_full_name $port] /] end]
    if {[regexp {^(core_clk|scan_in|scan_out|scan_en)} $port_name]} {
      continue
    }

    set launches {}
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ni {"" NULL} && [$iterm getNet] ne "NULL"} {
        lappend launches $iterm
      }
    }
    set captures {}
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm in {"" NULL}} {
        continue
      }
      foreach clock {CLK clk} {
        set clock_pin [[$iterm getInst] findITerm $clock]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          lappend captures $clock_pin
          break
        }
      }
    }
    if {[llength $launches] > 0 && [llength $captures] > 0} {
      incr crossing_ports
    }
    foreach launch $launches {
      foreach capture $captures {
        dict set pairs "[pin_name $launch] [pin_name $capture]" [list $launch $capture]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Unshared clock delay of each pair
# ----------------------------------------------------------------------------
set row_pairs [dict create]
set row_over [dict create]
set row_worst [dict create]
set by_shared [dict create]
set worst {}
set least {}
set other_clock 0
dict for {key ends} $pairs {
  lassign $key launch_pin capture_pin
  lassign $ends launch capture
  set launch_chain [clock_chain [$launch getNet]]
  set capture_chain [clock_chain [$capture getNet]]
  if {[lindex $launch_chain 0 0] ne "core_clk" || [lindex $capture_chain 0 0] ne "core_clk"} {
    incr other_clock
    continue
  }

  # Last pin that both paths pass
  set shared 0
  set depth [expr {min([llength $launch_chain], [llength $capture_chain])}]
  while {$shared + 1 < $depth && [lindex $launch_chain $shared+1 0] eq [lindex $capture_chain $shared+1 0]} {
    incr shared
  }
  lassign [lindex $launch_chain $shared] shared_pin shared_inverted
  set launch_edge [expr {$shared_inverted == [lindex $launch_chain end 1] ? "rise" : "fall"}]
  set capture_edge [expr {$shared_inverted == [lindex $capture_chain end 1] ? "rise" : "fall"}]
  set a [expr {[arrival $launch_pin rise] - [arrival $shared_pin $launch_edge]}]
  set b [expr {[arrival $capture_pin rise] - [arrival $shared_pin $capture_edge]}]
  set record [list [expr {$a + $b}] $a $b $launch_pin $capture_pin $shared_pin]

  dict incr by_shared $shared_pin
  set row [list [part $launch_pin] [part $capture_pin]]
  dict incr row_pairs $row
  dict incr row_over $row [expr {$a + $b > $most_unshared_ps}]
  if {![dict exists $row_worst $row] || $a + $b > [lindex [dict get $row_worst $row] 0]} {
    dict set row_worst $row $record
  }
  if {[llength $worst] == 0 || $a + $b > [lindex $worst 0]} {
    set worst $record
  }
  if {[llength $least] == 0 || $a + $b < $least} {
    set least [expr {$a + $b}]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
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
puts $handle ""
puts $handle [format "%-10s %-10s %8s %8s %9s %9s %9s  %s" launch capture pairs over a_ps b_ps sum_ps shared]
foreach row [lsort [dict keys $row_worst]] {
  lassign [dict get $row_worst $row] sum a b launch_pin capture_pin shared_pin
  puts $handle [format "%-10s %-10s %8d %8d %9.2f %9.2f %9.2f  %s" {*}$row \
    [dict get $row_pairs $row] [dict get $row_over $row] $a $b $sum $shared_pin]
}
if {[llength $worst] > 0} {
  lassign $worst sum a b launch_pin capture_pin shared_pin
  puts $handle ""
  puts $handle "worst launch   $launch_pin"
  puts $handle "worst capture  $capture_pin"
  puts $handle "worst shared   $shared_pin"
  puts $handle [format "worst a_ps %.2f  b_ps %.2f  sum_ps %.2f  corner %s" $a $b $sum $corner]
}
puts $handle ""
puts $handle [format "%-40s %8s" shared pairs]
dict for {shared_pin count} $by_shared {
  puts $handle [format "%-40s %8d" $shared_pin $count]
}
puts $handle [format "crossing ports %d  pairs %d  over %d  other clock %d  least_sum_ps %s" $crossing_ports \
  [dict size $pairs] [tcl::mathop::+ 0 {*}[dict values $row_over]] $other_clock \
  [if {[llength $least]} { format %.2f $least } else { list none }]]
close $handle

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set failed 0
if {$deviation > $most_deviation_ps} {
  puts [format "FAIL skew: an arrival %.2f ps from the mean, at most %.2f" $deviation $most_deviation_ps]
  incr failed
} else {
  puts [format "PASS skew: every arrival within %.2f ps of the mean" $deviation]
}
if {[llength $worst] == 0} {
  puts "FAIL unshared: no register pair found across a slice boundary"
  incr failed
} else {
  lassign $worst sum a b launch_pin capture_pin shared_pin
  set pair [format "%.2f ps (A %.2f, B %.2f) from %s to %s after %s" $sum $a $b $launch_pin $capture_pin $shared_pin]
  if {$sum > $most_unshared_ps} {
    puts "FAIL unshared: A + B $pair, at most [format %.0f $most_unshared_ps]"
    incr failed
  } else {
    puts "PASS unshared: A + B at most $pair"
  }
}
if {$failed > 0} {
  exit 1
}
