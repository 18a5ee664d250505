# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level   $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set stage   [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]

read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Values come from the requirements and the floorplan plan, not from the flow.
set targets [dict create \
  subid_slice {top_layer M6 macro fakeram_256x128 count 8  utilization {54 62} channel 12.0 scan_chains 4 tree_fanout 16} \
  subid_top   {top_layer M7 macro subid_slice     count 8  spine 12.0 channel 12.0 tree_fanout 16}]
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
check outline [expr {[[$block getDieAreaPolygon] isRect] && [[$block getCoreAreaPolygon] isRect]}] \
  "die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  check utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "[format %.1f $utilization]% of cells and macros over the core, sized at 56%"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer [dict get $target top_layer]]
check routing_layers [expr {[$block getMaxRoutingLayer] == [$top_layer getRoutingLevel]}] \
  "signal routing up to routing level [$block getMaxRoutingLayer], [dict get $target top_layer] wanted"
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
check signal_wires_below_top [expr {$high_wires == 0}] "$high_wires signal wire shapes above [dict get $target top_layer]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set named [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq [dict get $target macro]} {
    regexp {([0-7])\D*$} [$inst getName] -> index
    dict set named $index $inst
  }
}
check macro_count [expr {[dict size $named] == [dict get $target count]}] \
  "[dict size $named] of [dict get $target macro]"

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

set fixed 1
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set fixed 0
  }
}
check macros_fixed $fixed "every macro FIRM or LOCKED"

if {$level eq "subid_slice" && [dict size $named] == 8} {
  # SRAM 4h + w: column w from the west, row h from the south; ways 0 and 2
  # mirrored so that each pair faces its channel.
  set orientation_ok 1
  set column_ok 1
  set details {}
  foreach index [lsort -integer [dict keys $named]] {
    set inst [dict get $named $index]
    set way [expr {$index % 4}]
    set row [expr {$index / 4}]
    set wanted [expr {$way % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      set orientation_ok 0
      lappend details "u_sram$index [$inst getOrient]"
    }
    lassign [box $inst] x0 y0 x1 y1
    dict set column_x $way $x0
    dict set column_right $way $x1
    dict set row_y $index $y0
  }
  check sram_orientation $orientation_ok "ways 0 and 2 MY, ways 1 and 3 R0 [join $details {, }]"

  set gaps {}
  set order_ok [expr {[dict get $column_x 0] < [dict get $column_x 1] && [dict get $column_x 1] < [dict get $column_x 2] && [dict get $column_x 2] < [dict get $column_x 3]}]
  foreach way {0 1 2 3} {
    lassign [box [dict get $named $way]] bx0 by0 bx1 by1
    lassign [box [dict get $named [expr {$way + 4}]]] tx0 ty0 tx1 ty1
    # Stacked: same x, the upper SRAM at most 1 um above the lower one (the
    # floorplan leaves 0.96 um between them for the lower one's top pins).
    set gap [expr {$ty0 - $by1}]
    lappend gaps [format %.2f $gap]
    if {![near $bx0 $tx0 0.001] || $gap < -0.001 || $gap > 1.0} {
      set order_ok 0
    }
  }
  check sram_columns $order_ok "four columns of two stacked SRAMs, way = column from the west, gaps [join $gaps { }] um"

  set west [expr {[dict get $column_x 0] - [um [$core xMin]]}]
  check sram_west_side [expr {$west < 1.0 && [dict get $column_right 3] < [um [$die xMax]] / 2 + 20}] \
    "column 0 is [format %.2f $west] um from the core's west edge"

  set channel_a [expr {[dict get $column_x 1] - [dict get $column_right 0]}]
  set channel_b [expr {[dict get $column_x 3] - [dict get $column_right 2]}]
  set backs     [expr {[dict get $column_x 2] - [dict get $column_right 1]}]
  set channel   [dict get $target channel]
  check compare_channels [expr {[near $channel_a $channel 0.5] && [near $channel_b $channel 0.5] && $backs < 0.5}] \
    "channels [format %.2f $channel_a] and [format %.2f $channel_b] um, columns 1 and 2 [format %.2f $backs] um apart"

  set on_track 1
  foreach inst [dict values $named] {
    if {[$inst getLocation] ne "" && [lindex [$inst getLocation] 1] % 48 != 0} {
      set on_track 0
    }
  }
  check sram_pins_on_tracks $on_track "SRAM origins on the 48 nm M4 grid"

  # Hold strips: a soft blockage along each pin edge, inside the channel.
  set strips 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set bbox [$blockage getBBox]
      set x0 [um [$bbox xMin]]
      set x1 [um [$bbox xMax]]
      foreach way {0 2} {
        if {$x0 >= [dict get $column_right $way] && $x1 <= [dict get $column_x [expr {$way + 1}]] && $x1 - $x0 >= 1.0} {
          incr strips
        }
      }
    }
  }
  check hold_strips [expr {$strips == 4}] "$strips soft blockages of 1 um or more along the SRAM pin edges"
}

if {$level eq "subid_top" && [dict size $named] == 8} {
  # Slice s in row s/2 from the north and column s%2, left R0, right MY.
  set orientation_ok 1
  set position_ok 1
  foreach index [dict keys $named] {
    set inst [dict get $named $index]
    set wanted [expr {$index % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      set orientation_ok 0
    }
    lassign [box $inst] x0 y0 x1 y1
    dict set box_of $index [list $x0 $y0 $x1 $y1]
  }
  check slice_orientation $orientation_ok "left column R0, right column MY"

  for {set row 0} {$row < 4} {incr row} {
    lassign [dict get $box_of [expr {2 * $row}]] lx0 ly0 lx1 ly1
    lassign [dict get $box_of [expr {2 * $row + 1}]] rx0 ry0 rx1 ry1
    if {$ly0 != $ry0 || $lx1 >= $rx0} {
      set position_ok 0
    }
    dict set spine_of $row [expr {$rx0 - $lx1}]
    if {$row > 0} {
      lassign [dict get $box_of [expr {2 * $row - 2}]] ux0 uy0 ux1 uy1
      dict set channel_of $row [expr {$uy0 - $ly1}]
      if {$uy0 <= $ly1} {
        set position_ok 0
      }
    }
  }
  check slice_array $position_ok "two columns of four, slice 0 at the north-west"
  set spine_ok 1
  foreach width [dict values $spine_of] {
    if {$width > [dict get $target spine] + 0.001 || $width < [dict get $target spine] - 0.5} {
      set spine_ok 0
    }
  }
  check spine [expr {$spine_ok}] "spine [format %.3f [lindex [dict values $spine_of] 0]] um wide"
  set channel_ok 1
  foreach height [dict values $channel_of] {
    if {$height > [dict get $target channel] + 0.001} {
      set channel_ok 0
    }
  }
  check channels $channel_ok "channels [lmap height [dict values $channel_of] { format %.3f $height }] um, at most 12"

  # The top's own cells stand only in the bands, channels and spine.
  set over 0
  foreach inst $cells {
    lassign [box $inst] cx0 cy0 cx1 cy1
    foreach slice [dict values $box_of] {
      lassign $slice sx0 sy0 sx1 sy1
      if {$cx0 < $sx1 && $cx1 > $sx0 && $cy0 < $sy1 && $cy1 > $sy0} {
        incr over
      }
    }
  }
  check cells_outside_slices [expr {$over == 0}] "$over cells over slices"

  # M7 straps over the whole die feed the slices' M6 pins.
  set m7 [$tech findLayer M7]
  foreach name {VDD VSS} {
    set low [um [$die yMax]]
    set high 0.0
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
          incr count
          set low [expr {min($low, [um [$wire yMin]])}]
          set high [expr {max($high, [um [$wire yMax]])}]
        }
      }
    }
    check m7_straps_$name [expr {$count > 0 && $low < 1.0 && $high > [um [$die yMax]] - 1.0}] \
      "$count M7 straps, from [format %.1f $low] to [format %.1f $high] um"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell within 0.5 um of a macro.
set crowding 0
foreach macro $macros {
  lassign [box $macro] mx0 my0 mx1 my1
  foreach inst $cells {
    lassign [box $inst] cx0 cy0 cx1 cy1
    if {$cx0 < $mx1 + 0.5 && $cx1 > $mx0 - 0.5 && $cy0 < $my1 + 0.5 && $cy1 > $my0 - 0.5} {
      incr crowding
    }
  }
}
check macro_keepouts [expr {$crowding == 0}] "$crowding cells inside the 0.5 um keep-out of a macro"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every cell lies within 30 um of a tap on both its wells, which it shares
# with the rows above and below.
set tap_rows [dict create]
foreach tap $taps {
  lassign [box $tap] x0 y0 x1 y1
  dict lappend tap_rows [expr {round($y0 / 0.27)}] [expr {($x0 + $x1) / 2}]
}
dict for {row xs} $tap_rows {
  dict set tap_rows $row [lsort -real $xs]
}
proc nearest_tap {rows row x} {
  set best 1e9
  foreach r [list $row [expr {$row + 1}] [expr {$row - 1}]] {
    if {[dict exists $rows $r]} {
      set xs [dict get $rows $r]
      set i [lsearch -sorted -real -bisect $xs $x]
      foreach j [list $i [expr {$i + 1}]] {
        if {$j >= 0 && $j < [llength $xs]} {
          set best [expr {min($best, abs([lindex $xs $j] - $x))}]
        }
      }
    }
  }
  return $best
}
set far 0
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  set row [expr {round($y0 / 0.27)}]
  set x [expr {($x0 + $x1) / 2}]
  if {[nearest_tap $tap_rows $row $x] > 30.0} {
    incr far
  }
}
check taps [expr {$far == 0 && [llength $taps] > 0}] "[llength $taps] taps, $far cells beyond 30 um"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
if {$level eq "subid_slice"} {
  set sides {
    north {tap_* credit_* rst_n slice_id* scan_*}
    south {engine_result_*}
    east  {core_clk}
    inner {lookup_req_* lookup_rsp_* bank_req_* bank_rsp_* cfg_*}
  }
  set layers {north M5 south M5 east M4 west M4 inner M5}
} else {
  set sides {
    north {desc_* core_rst_n scan_en}
    south {result_* punt_*}
    west  {ring_* scan_in* scan_out* core_clk}
  }
  set layers {north M5 south M5 east M4 west M4 inner M5}
}
set wrong {}
set counted 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern [$port getName]]} {
        set want $side
      }
    }
  }
  set side unplaced
  set layer ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape yMax] == [$die yMax]} {
        set side north
      } elseif {[$shape yMin] == [$die yMin]} {
        set side south
      } elseif {[$shape xMax] == [$die xMax]} {
        set side east
      } elseif {[$shape xMin] == [$die xMin]} {
        set side west
      }
    }
  }
  # Crossbar pins stand on the north or the south edge over the east half,
  # the slice's inner side.
  if {$want eq "inner" && $side in {north south}} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {[$box xMin] + [$box xMax] > [$die xMax]} {
      set side inner
    }
  }
  incr counted
  if {$side ne $want || $layer ne [dict get $layers $side]} {
    lappend wrong "[$port getName] on $side $layer"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] \
  "$counted ports, [llength $wrong] on a wrong edge or layer [lrange $wrong 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], stays in
# one clock domain, and never ends on a synchronizer's first stage, whose QN
# must drive its second stage alone.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Follows buffers and inverters from a net to the next scan input or port.
proc next_scan_stop {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend stops $iterm
    } elseif {[[$inst getMaster] getName] eq "subid_slice" && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend stops $iterm
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend stops {*}[next_scan_stop [[$inst findITerm Y] getNet]]
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend stops $port
    }
  }
  return $stops
}

set scan_flops [dict create]
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> bit]} {
    lappend chain_ports $bit
  }
}
set chain_ports [lsort -integer $chain_ports]
set broken {}
set lengths {}
set mixed {}
set bad_ends {}
foreach bit $chain_ports {
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set stops [next_scan_stop $net]
    if {[llength $stops] != 1} {
      lappend broken "chain $bit after [expr {$last eq {} ? {scan_in} : [$last getName]}]: [llength $stops] scan loads"
      break
    }
    set stop [lindex $stops 0]
    if {[$stop getTypeName] eq "dbBTerm"} {
      set end [$stop getName]
      break
    }
    set inst [$stop getInst]
    if {[[$inst getMaster] getName] eq "subid_slice"} {
      regexp {\[([0-9])\]} [[$stop getMTerm] getName] -> chain
      set net [[$inst findITerm scan_out\[$chain\]] getNet]
      set last $inst
      continue
    }
    if {[dict exists $scan_flops [$inst getName]]} {
      dict incr scan_flops [$inst getName]
    }
    lappend domains [clock_port $inst]
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$bit\]"} {
    lappend broken "chain $bit ends at '$end'"
  }
  if {[llength [lsort -unique $domains]] > 1} {
    lappend mixed "chain $bit: [lsort -unique $domains]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend bad_ends "chain $bit ends on [$last getName]"
  }
  lappend lengths $length
}
check scan_chains_closed [expr {[llength $broken] == 0}] \
  "[llength $chain_ports] chains [lrange $broken 0 3]"
set unchained 0
set twice 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr twice
  }
}
check scan_flops_chained [expr {$unchained == 0 && $twice == 0}] \
  "[dict size $scan_flops] scan flip-flops, $unchained outside every chain, $twice in two"
check scan_one_domain [expr {[llength $mixed] == 0}] "chain lengths $lengths [lrange $mixed 0 3]"
check scan_ends [expr {[llength $bad_ends] == 0}] "[lrange $bad_ends 0 3]"
if {[dict exists $target scan_chains]} {
  set balanced [expr {[llength $lengths] == [dict get $target scan_chains] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}]
  check scan_chain_count $balanced "[llength $lengths] chains of $lengths flip-flops"
}

# Loads of a net behind any buffers and inverters.
proc end_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[end_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach port [$net getBTerms] {
    lappend loads $port
  }
  return $loads
}

set lone_first 1
set first_stages 0
foreach inst $cells {
  if {[string match *stage1* [$inst getName]]} {
    incr first_stages
    set second [$block findInst [string map {stage1 stage2} [$inst getName]]]
    foreach load [end_loads [[$inst findITerm QN] getNet]] {
      if {[$load getTypeName] eq "dbBTerm" || [$load getInst] ne $second} {
        set lone_first 0
        puts "  [$inst getName] also drives [$load getName]"
      }
    }
  }
}
check synchronizer_first_stages $lone_first "$first_stages first stages, each driving its second stage alone"

# Scan enable reaches every SE through a tree of buffers.
proc enable_tree {net fanout depth} {
  set sinks 0
  set worst 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lassign [enable_tree [[$inst findITerm Y] getNet] $fanout [expr {$depth + 1}]] below below_worst
      incr sinks $below
      set worst [expr {max($worst, $below_worst)}]
    } else {
      incr sinks
    }
  }
  return [list $sinks [expr {max($worst, $loads)}]]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] [dict get $target tree_fanout] 0] sinks worst
set enables 0
foreach inst $cells {
  if {[$inst findITerm SE] ne "NULL"} {
    incr enables
  }
}
foreach inst $macros {
  if {[$inst findITerm scan_en] ne "NULL"} {
    incr enables
  }
}
check scan_enable_tree [expr {$sinks == $enables && $worst <= [dict get $target tree_fanout]}] \
  "$sinks of $enables enable pins reached, at most $worst loads on a net of the tree"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
