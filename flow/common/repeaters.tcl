# ============================================================================
# repeaters.tcl : planned repeaters for nets that cross block rows
# ============================================================================

# A wire of the top crosses a row of blocks on its highest layer alone, and
# a buffer can stand only in the bands and channels between the rows. The
# repairs buffer a long net along its shortest tree, often over a block,
# and the legalizer then moves such a buffer to the nearest free site, far
# off the net. Nets that run between bands and channels therefore get their
# repeaters by plan: one in each band or channel that the net reaches, each
# driving the cells of that band or channel and the next stretch, and one
# at least every second row where it only crosses. These stretches are kept
# from the repairs.

# Horizontal strips free of blocks, from south to north, as {y0 y1} in
# database units.
proc free_strips {block} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bbox [$inst getBBox]
      lappend edges [list [$bbox yMin] [$bbox yMax]]
    }
  }
  set edges [lsort -unique -index 0 -integer $edges]
  set core [$block getCoreArea]
  set strips {}
  set y [$core yMin]
  foreach edge $edges {
    lassign $edge low high
    if {$low > $y} {
      lappend strips [list $y $low]
    }
    set y [expr {max($y, $high)}]
  }
  lappend strips [list $y [$core yMax]]
  return $strips
}

# Strip of a point, or -1 beside a block. A block pin counts to the strip
# next to its north or south edge, also on a side edge within reach of it.
proc strip_of {strips x y {inst "NULL"} {reach 0}} {
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    if {$y >= [$bbox yMax] - $reach} {
      set y [expr {[$bbox yMax] + 1}]
    } elseif {$y <= [$bbox yMin] + $reach} {
      set y [expr {[$bbox yMin] - 1}]
    } else {
      return -1
    }
  }
  set index 0
  foreach strip $strips {
    lassign $strip low high
    if {$y >= $low && $y <= $high} {
      return $index
    }
    incr index
  }
  return -1
}

proc strip_middle {strips index} {
  lassign [lindex $strips $index] low high
  return [expr {($low + $high) / 2}]
}

proc new_repeater {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

proc loads_in {loads strip} {
  if {[dict exists $loads $strip]} {
    return [dict get $loads $strip]
  }
  return {}
}

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc load_x {loads} {
  set sum 0
  foreach load $loads {
    if {[$load getTypeName] eq "dbBTerm"} {
      set sum [expr {$sum + [[$load getBBox] xCenter]}]
    } else {
      set sum [expr {$sum + [lindex [$load getAvgXY] 1]}]
    }
  }
  return [expr {round($sum / double([llength $loads]))}]
}

# Plans the repeaters of one net and returns its trunk nets, or nothing
# where the net stays beside a block or within one strip. Strips other than
# the driver's with more loads than the fanout get a local buffer, whose net
# the repairs may still buffer. A strip that the net only passes gets a
# repeater only where the trunk would otherwise cross more than span rows of
# blocks in one stretch, since each repeater takes a via stack from M7 down
# to the cells in a channel that is short of horizontal tracks.
proc plan_repeaters {block net strips master reach fanout span} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set home [strip_of $strips $driver_x $driver_y [$driver getInst] $reach]
  if {$home < 0} {
    return {}
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk core_clk ring_clk}} {
      return {}
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set strip [strip_of $strips $x $y [$iterm getInst] $reach]
    if {$strip < 0} {
      return {}
    }
    dict lappend loads $strip $iterm
  }
  set reached [dict keys $loads]
  if {[llength $reached] == 0 || ([llength $reached] == 1 && [lindex $reached 0] == $home)} {
    return {}
  }

  # A launch buffer beside the driver starts the trunk, since the driver
  # may be a register that the repairs cannot size. The driver's own net
  # keeps the loads of its strip and stays free for the repairs.
  set name  [$net getName]
  lassign [lindex $strips $home] low high
  set launch_y [expr {min(max($driver_y, $low + 1000), $high - 1000)}]
  set start [new_repeater $block $master ${name}_launch $driver_x $launch_y $net]
  set trunk [list $start]

  # A net that leaves a band turns in the band, where the crossbar lanes
  # have the tracks for it, and runs straight to its loads from there. The
  # channels are too short of tracks for the turns of every response bit.
  set from_band [expr {$home == 0 || $home == [llength $strips] - 1}]

  foreach step {1 -1} {
    set far [expr {$step > 0 ? [tcl::mathfunc::max {*}$reached] : [tcl::mathfunc::min {*}$reached]}]
    if {($far - $home) * $step <= 0} {
      continue
    }
    set feed $start
    set x $driver_x
    set last $home
    for {set strip [expr {$home + $step}]} {1} {incr strip $step} {
      set here [loads_in $loads $strip]
      set next $strip
      while {$next != $far && [llength [loads_in $loads $next]] == 0} {
        incr next $step
      }
      if {[llength $here] > 0} {
        set x [load_x $here]
      } elseif {$from_band} {
        set x [load_x [loads_in $loads $next]]
      }
      if {$strip != $far && ([llength $here] > 0 || ($next - $last) * $step > $span)} {
        set feed [new_repeater $block $master ${name}_stretch_$strip $x [strip_middle $strips $strip] $feed]
        lappend trunk $feed
        set last $strip
      }
      if {[llength $here] > $fanout} {
        set buffered [new_repeater $block $master ${name}_local_$strip $x [strip_middle $strips $strip] $feed]
        move_loads $here $buffered
      } elseif {[llength $here] > 0} {
        move_loads $here $feed
      }
      if {$strip == $far} {
        break
      }
    }
  }
  return $trunk
}

# A net between a port or a block pin and one other pin in the same strip,
# but far apart along it, such as a slice's scan input or output and its
# port at the die's edge, gets a repeater every given distance along the
# middle of the strip. Nets between cells are left to the repairs, which
# can buffer them in the strip.
proc plan_run {block net strips master reach spacing} {
  set driver [$net getFirstOutput]
  set ends {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend ends $iterm
    }
  }
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] != 1 || [llength $ends] != 1} {
      return {}
    }
    set bbox [[lindex [$net getBTerms] 0] getBBox]
    set x0 [$bbox xCenter]
    set home [strip_of $strips $x0 [$bbox yCenter]]
  } else {
    set ends [concat $ends [$net getBTerms]]
    lassign [$driver getAvgXY] ok x0 y0
    set home [strip_of $strips $x0 $y0 [$driver getInst] $reach]
  }
  if {[llength $ends] != 1} {
    return {}
  }
  set load [lindex $ends 0]
  if {[$load getTypeName] eq "dbBTerm"} {
    set bbox [$load getBBox]
    set x1 [$bbox xCenter]
    set there [strip_of $strips $x1 [$bbox yCenter]]
  } else {
    lassign [$load getAvgXY] ok x1 y1
    set there [strip_of $strips $x1 $y1 [$load getInst] $reach]
  }
  set count [expr {int(abs($x1 - $x0) / $spacing)}]
  if {$home < 0 || $home != $there || $count < 1} {
    return {}
  }
  set block_end [expr {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]}]
  if {[$load getTypeName] eq "dbBTerm" || [[[$load getInst] getMaster] isBlock]} {
    set block_end 1
  }
  if {!$block_end} {
    return {}
  }
  set name  [$net getName]
  set y     [strip_middle $strips $home]
  set feed  $net
  set trunk {}
  $load disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {round($x0 + ($x1 - $x0) * $index / double($count + 1))}]
    set feed [new_repeater $block $master ${name}_run_$index $x $y $feed]
    lappend trunk $feed
  }
  $load connect $feed
  return [concat [list $net] $trunk]
}

# Global routing capacity beside the blocks
# The global route counted the 12 um spine and the die's margins beside
# each row of blocks at their full M2 to M6 tracks and ran hundreds of
# stretches up the spine, where a first detailed route found up to 1.5
# times what it can fill. The spine keeps a fifth of those tracks, for
# the slices' clock pins and the cells that stand there, and the margins
# keep none, so that the stretches cross the rows on M7 over the blocks.
proc limit_beside_blocks {block spine_share} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bbox [$inst getBBox]
      lappend rows [list [$bbox yMin] [$bbox yMax]]
      lappend edges [$bbox xMin] [$bbox xMax]
    }
  }
  lassign [lsort -integer -unique $edges] left_x0 left_x1 right_x0 right_x1
  foreach row [lsort -unique $rows] {
    lassign $row y0 y1
    set boxes [list \
      [list $left_x1 $y0 $right_x0 $y1] [expr {1.0 - $spine_share}] \
      [list [$die xMin] $y0 $left_x0 $y1] 1.0 \
      [list $right_x1 $y0 [$die xMax] $y1] 1.0]
    foreach {box share} $boxes {
      set region [lmap value $box { expr {$value / double($dbu)} }]
      foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $share
      }
    }
  }
}
