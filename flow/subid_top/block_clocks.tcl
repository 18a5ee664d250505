# ============================================================================
# block_clocks.tcl : chains that bring the slices' trees to the top's
# ============================================================================

# The tree builder reaches the slices' clock pins so early that their
# registers, at the pin plus the tree inside the slice, run 47 to 123 ps
# ahead of the top's registers at SS on a global route (run 20). Every slice
# output that a top register takes then needs hold padding: 1,501 of the
# 2,178 ends that missed hold on the route stage's global route of run 17,
# and some 11,000 hold buffers in the channels and bands. A chain of buffers
# before each slice's clock pin brings the middle of the slice's own tree
# (the mean of its Liberty view's shortest and longest clock tree path at
# SS) to the mean arrival at the top's registers at SS.

# Middle of a block's own tree, from the first entries of the rise tables of
# its shortest and longest clock tree path.
proc block_tree_middle {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\[^)\]*\\) \{\\s*values\\(\"(\[0-9.\]+)" $text -> value]} {
      error "block_clocks: no $type in $liberty"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean late arrival at the clock pins of the top's own registers.
proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "block_clocks: no register on $clock"
  }
  return [expr {$sum / $count}]
}

# Puts count buffers in series before a block's clock pin, at the pin.
proc delay_block_clock {block inst pin_name count master} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set name [$inst getName]
  set first 0
  while {[$block findInst ${name}_clock_delay_$first] ne "NULL"} {
    incr first
  }
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_delay_$index]
    set output [odb::dbNet_create $block ${name}_clock_delay_$index]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set net $output
  }
}

# Sizes the chains in two rounds on the parasitics of the given estimate
# (-placement or -global_routing). A chain only grows: a slice within half
# a buffer of the mean gets none.
proc balance_block_clocks {block liberty clock estimate {master BUFx2_ASAP7_75t_L} {step_ps 18.0}} {
  set middle [block_tree_middle $liberty]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  foreach round {1 2} {
    estimate_parasitics $estimate
    set target [register_mean_arrival $clock]
    set added 0
    foreach inst $blocks {
      set pin [get_pins [$inst getName]/$clock]
      set arrival [get_property $pin arrival_max_rise]
      set count [expr {max(0, int(floor(($target - $arrival - $middle) / $step_ps + 0.5)))}]
      puts [format "block_clocks: %s pin at %.1f ps, its registers at %.1f ps, the top's at %.1f ps: %d more buffers" \
        [$inst getName] $arrival [expr {$arrival + $middle}] $target $count]
      if {$count > 0} {
        delay_block_clock $block $inst $clock $count $master
        incr added $count
      }
    }
    if {$added == 0} break
  }
}
