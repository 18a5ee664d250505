# ============================================================================
# cts.tcl : top clock trees, post-tree repair and clock report
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/place.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates by fence
# ----------------------------------------------------------------------------
# A crossbar queue entry or output register is split by bit over the three
# lane channels, 170 um apart, while one clock gate serves it. The tree
# behind such a gate crosses two slice rows on M7 and came out 700 ps
# deeper than the rest. Each fence beyond the first therefore gets its own
# copy of the gate, with the same clock, enable and test enable, placed
# amid the registers that it drives.
proc sink_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set by_group [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set group [[$iterm getInst] getGroup]
    dict lappend by_group [expr {$group eq "NULL" ? "none" : [$group getName]}] $iterm
  }
  if {[dict size $by_group] < 2} {
    continue
  }
  set home [$gate getGroup]
  set home [expr {$home ne "NULL" && [dict exists $by_group [$home getName]] ? [$home getName] : [lindex [dict keys $by_group] 0]}]
  dict for {name sinks} $by_group {
    lassign [sink_centre $sinks] x y
    if {$name eq $home} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_$name]
    [$copy findITerm GCLK] connect $net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    if {$name ne "none"} {
      [$block findGroup $name] addInst $copy
    }
    incr gate_copies
  }
}
puts "cts: $gate_copies clock gate copies, one for each further fence"
detailed_placement

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The tree builder puts its root amid the sinks, near the die centre, and
# the port's driver then pulls 76 fF of wire with a 580 ps slew. A BUFx24
# right at the port on the west edge drives that wire instead.
set port   [$block findBTerm core_clk]
set source [$port getNet]
set root   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] core_clk_root]
set root_net [odb::dbNet_create $block core_clk_root]
foreach iterm [$source getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $source
[$root findITerm Y] connect $root_net
$root setLocation [expr {[[$port getBBox] xMax] + 2000}] [[$port getBBox] yMin]
$root setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The core clock runs from the root along the centre channel to the spine,
# and up and down the spine on M7, with a trunk buffer at each band and
# channel. Each band or channel gets its own tap, whose tree the builder
# makes inside that strip alone. Left to itself, the builder put its first
# buffers at the centre of all sinks, which lies over a slice, and the
# legalizer moved them into the south band, 360 um off their wires. The
# slices' clock pins face the spine at mid-height, and take their clock
# from the trunk in the channel between rows 1 and 2 or rows 3 and 4.
set dbu      [$block getDbUnitsPerMicron]
set strips   [free_strips $block]
set centre   [expr {[llength $strips] / 2}]
set spine_x0 0
set spine_x1 [[$block getDieArea] xMax]
set middle   [expr {$spine_x1 / 2}]
set slices   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $middle} {
      set spine_x0 [expr {max($spine_x0, [$bbox xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$bbox xMin])}]
    }
  }
}
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

set trunk [dict create]
dict set trunk $centre [new_repeater $block $clock_buffer clk_trunk_$centre $spine_x [strip_middle $strips $centre] $root_net]
for {set strip [expr {$centre + 1}]} {$strip < [llength $strips]} {incr strip} {
  dict set trunk $strip [new_repeater $block $clock_buffer clk_trunk_$strip $spine_x [strip_middle $strips $strip] [dict get $trunk [expr {$strip - 1}]]]
}
for {set strip [expr {$centre - 1}]} {$strip >= 0} {incr strip -1} {
  dict set trunk $strip [new_repeater $block $clock_buffer clk_trunk_$strip $spine_x [strip_middle $strips $strip] [dict get $trunk [expr {$strip + 1}]]]
}

# Sinks by strip, and the slices by the channel that feeds them. Cells in
# the spine beside a slice count to the nearest strip. The clock gates of a
# strip get a tap of their own: the registers behind a gate came out 130 to
# 150 ps later than the free ones of the same tap, and hold repair then put
# 10,111 buffers into the channels. With two taps a strip, the free
# registers' tap gets the delay chain instead.
proc nearest_strip {strips y} {
  set best 0
  set distance inf
  set index 0
  foreach strip $strips {
    lassign $strip low high
    set here [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$here < $distance} {
      set distance $here
      set best $index
    }
    incr index
  }
  return $best
}
set sinks [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match clk_trunk_* [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if {[[$inst getMaster] isBlock]} {
    set strip [expr {$y > [strip_middle $strips $centre] ? $centre + 1 : $centre - 1}]
    dict lappend sinks slices_$strip $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    dict lappend sinks gated_[nearest_strip $strips $y] $iterm
  } else {
    dict lappend sinks [nearest_strip $strips $y] $iterm
  }
}
set taps [dict create]
dict for {group members} $sinks {
  set strip [lindex [split $group _] end]
  set tap [new_repeater $block $clock_buffer clk_tap_$group $spine_x [strip_middle $strips $strip] [dict get $trunk $strip]]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $tap
  }
  dict set taps $group [[$tap getFirstOutput] getInst]
}
restrict_routing_layers [concat [list [$root_net getName]] [lmap net [dict values $trunk] { $net getName }]] M6 M7
puts "cts: [dict size $trunk] trunk buffers, [dict size $taps] taps"
puts "cts: [adopt_new_cells $block] new cells join their fences"
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The builder makes a tree on each strip's tap and behind each clock gate,
# and on the ring clock. The slices' taps drive their four pins directly.
# Without a bound on the distance between its cells the builder crossed a
# slice row on M7 in one stage of up to 185 ps.
set tree_nets [list [[$block findBTerm ring_clk] getNet]]
dict for {group tap} $taps {
  if {![string match slices_* $group]} {
    lappend tree_nets [[$tap findITerm Y] getNet]
  }
}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
  }
}
set_cts_config \
  -root_buf  BUFx24_ASAP7_75t_L \
  -buf_list  {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis \
  -clk_nets                     [lmap net $tree_nets { $net getName }] \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers     80 \
  -max_skew                     25
puts "cts: [adopt_new_cells $block] new cells join their fences"
detailed_placement

# ----------------------------------------------------------------------------
# Balance against the slices
# ----------------------------------------------------------------------------
# A slice's registers see its clock pin's arrival plus its own tree, 203 to
# 245 ps at SS from its timing view, so the top's registers aim at the
# slices' pins plus 225 ps. Each tap but the latest gets a chain of
# buffers ahead of it for the difference, measured at SS on the placed
# wires, in two rounds.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set slice_tree_ps 225.0
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc mean_arrival {iterms} {
  global clock_pins
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $clock_pins $name]} {
      continue
    }
    set arrival [get_property [dict get $clock_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Register clock pins under a net, through the tree's buffers and gates.
proc leaf_pins {net} {
  set pins {}
  set work [list $net]
  while {[llength $work] > 0} {
    set next {}
    foreach current $work {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst findITerm GCLK] ne "NULL"} {
          if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend pins $iterm
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set work $next
  }
  return $pins
}

set clock_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins u_slice*/core_clk]] {
  dict set clock_pins [get_full_name $pin] $pin
}

proc tap_arrivals {taps} {
  global slice_tree_ps
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {group tap} $taps {
    set arrival [mean_arrival [leaf_pins [[$tap findITerm Y] getNet]]]
    if {[string match slices_* $group]} {
      set arrival [expr {$arrival + $slice_tree_ps}]
    }
    dict set arrivals $group $arrival
  }
  return $arrivals
}

# A chain of delay buffers ahead of a tap, grown or cut to a count.
proc set_chain {block master tap group count} {
  global chains
  set input [$tap findITerm A]
  lassign [$input getAvgXY] ok x y
  set chain [expr {[dict exists $chains $group] ? [dict get $chains $group] : {}}]
  while {[llength $chain] < $count} {
    set name clk_delay_${group}_[llength $chain]
    set feed [new_repeater $block $master $name $x $y [$input getNet]]
    $input disconnect
    $input connect $feed
    lappend chain [[$feed getFirstOutput] getInst]
  }
  while {[llength $chain] > $count} {
    set last [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set upstream [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    $input connect $upstream
  }
  dict set chains $group $chain
}

# Each round aims every tap at the latest one, and learns the delay of one
# buffer of each chain from what the last round changed.
set chains [dict create]
set step_ps [dict create]
dict for {group tap} $taps {
  dict set chains $group {}
  dict set step_ps $group 25.0
}
set before [tap_arrivals $taps]
for {set round 1} {$round <= 3} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $before]]
  set counts [dict create]
  dict for {group arrival} $before {
    set count [llength [dict get $chains $group]]
    dict set counts $group $count
    set wanted [expr {max(0, $count + int(round(($latest - $arrival) / [dict get $step_ps $group])))}]
    puts [format "cts: round %d tap %s at %.1f ps, %d delay buffers, %d wanted" $round $group $arrival $count $wanted]
    set_chain $block $delay_buffer [dict get $taps $group] $group $wanted
  }
  puts "cts: [adopt_new_cells $block] new cells join their fences"
  detailed_placement
  set after [tap_arrivals $taps]
  dict for {group arrival} $after {
    set added [expr {[llength [dict get $chains $group]] - [dict get $counts $group]}]
    if {$added != 0} {
      set step [expr {($arrival - [dict get $before $group]) / $added}]
      if {$step >= 8.0 && $step <= 60.0} {
        dict set step_ps $group $step
      }
    }
  }
  set before $after
}
dict for {group arrival} $before {
  puts [format "cts: tap %s at %.1f ps with %d delay buffers" $group $arrival [llength [dict get $chains $group]]]
}

# ----------------------------------------------------------------------------
# Core scan chain by clock leaf
# ----------------------------------------------------------------------------
# The core chain was stitched by location before the tree, so that it passed
# between registers of different leaves at almost every step, and hold
# repair padded thousands of scan inputs. It is stitched again leaf by leaf:
# the leaves' centres run north along the west half of the die and back
# south along the east half, each leaf's registers from west to east. Only
# the step from one leaf to the next then sees the tree's skew.
proc leaf_order {flops band} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {name members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      incr x [inst_x $inst]
      incr y [inst_y $inst]
    }
    set count [llength $members]
    set members [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set centres [lsort -integer -index 0 $centres]
  set half [expr {[llength $centres] / 2}]
  set order {}
  foreach part [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] direction {north south} {
    set bands [dict create]
    foreach centre $part {
      dict lappend bands [expr {[lindex $centre 1] / $band}] $centre
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      foreach centre $row {
        lappend order {*}[lindex $centre 2]
      }
      set east [expr {!$east}]
    }
  }
  return $order
}

# The chain keeps its ends: the repeaters from scan_in[0] to the first
# scan input and from the last output to scan_out[0] stay, and only the
# flip-flops between them are joined again.
proc through_buffers {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [[$loads getInst] findITerm Y] eq "NULL" || [[$loads getMTerm] getName] ne "A"} {
      return $net
    }
    set net [[[$loads getInst] findITerm Y] getNet]
  }
}

proc back_through_buffers {net} {
  set input "NULL"
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [[$driver getMTerm] getName] ne "Y"} {
      return $input
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

set head [through_buffers [[$block findBTerm scan_in\[0\]] getNet]]
set tail [back_through_buffers [[$block findBTerm scan_out\[0\]] getNet]]
set core_flops [scan_flops $block core_clk]
set order [lindex [pair_synchronizers $block [list [leaf_order $core_flops 2700]]] 0]
set previous $head
foreach inst $order {
  set input [$inst findITerm SI]
  set net [$input getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $input disconnect
  }
  $previous setDoNotTouch 0
  $input connect $previous
  set previous [output_net $block $inst]
}
[$tail getNet] setDoNotTouch 0
$previous setDoNotTouch 0
$tail disconnect
$tail connect $previous
puts "cts: core chain of [llength $order] flip-flops stitched again by clock leaf"

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# takes from the built tree once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
puts "cts: [adopt_new_cells $block] new cells join their fences"
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Latency and skew at the top's registers alone, then with the slices' own
# trees added at their clock pins, at each corner.
estimate_parasitics -placement
set report $results/cts.clock.rpt
close [open $report w]
foreach corner $corners {
  foreach option {{} -include_internal_latency} {
    report_clock_latency -corner $corner {*}$option -digits 1 >> $report
    report_clock_skew -setup -corner $corner {*}$option -digits 1 >> $report
    report_clock_skew -hold -corner $corner {*}$option -digits 1 >> $report
  }
}

report_checks -path_delay max -group_path_count 10 -format end > $results/cts.endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/cts.endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/cts.timing.rpt
write_figures $results cts
save_stage $results cts
