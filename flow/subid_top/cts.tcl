# ============================================================================
# cts.tcl : top clock trees, post-tree repair and clock report
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/place.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The fences have placed the units and are taken off before the tree. The
# tree builder and the legalizer keep every new cell out of a fence that is
# not its own, so a gate's buffers for 24 registers of a token bucket stood
# 60 um away at the spine, with 1,929 um of clock wire for the gate alone.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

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
# Clock trees
# ----------------------------------------------------------------------------
# The clock gates drive their trees with a three-times gate cell. With the
# smallest one, a gate's output reached 320 ps of slew at SS.
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {[string match ICGx1_* $master]} {
    $gate swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx3_} $master]]
  }
}
detailed_placement

# The trees behind the clock gates are built first and the tree from the
# root after them, so that the builder knows the delay behind each gate and
# clocks the gate that much earlier. Built in one pass, the same tree took
# 4,038 hold buffers after it, against 2,701.
set_cts_config \
  -root_buf  BUFx24_ASAP7_75t_L \
  -buf_list  {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_options {-sink_clustering_size 24 -sink_clustering_max_diameter 40 -distance_between_buffers 160 -max_skew 25 -no_timing}

set gated_nets {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
detailed_placement

# The slices are sinks of the same tree, balanced by the clock tree delay
# in their timing views.
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets [list [$root_net getName] $ring_net] {*}$tree_options
detailed_placement

# ----------------------------------------------------------------------------
# Slices' clock pins
# ----------------------------------------------------------------------------
# The slices' own trees are brought to the top's registers by a chain of
# buffers before each slice's clock pin (block_clocks.tcl). Estimates from
# the placement put the slices 41 ps ahead, those from a global route 47 to
# 123 ps (run 20), and the extracted route about as much as the latter, so
# the chains are sized on a global route of the tree.
source [file join [file dirname [info script]] block_clocks.tcl]
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.50
set_global_routing_layer_adjustment M7 0.35
limit_beside_blocks $block 0.2
global_route -allow_congestion
balance_block_clocks $block [lindex [dict get $block_libs slow] 0] core_clk -global_routing
detailed_placement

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

# Walking back from the port, a buffer belongs to the chain's end only while
# the net that it drives serves the chain alone. The repairs after the
# placement buffered the last flip-flop's output for its own loads as well,
# and a buffer that feeds both stays with the flip-flop: moving it had given
# that flip-flop's functional loads the new last flip-flop's value.
proc back_through_buffers {net} {
  set input "NULL"
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [[$driver getMTerm] getName] ne "Y"} {
      return $input
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {$input ne "NULL" && ([llength $loads] != 1 || [llength [$net getBTerms]] > 0)} {
      return $input
    }
    if {$input eq "NULL" && [llength $loads] > 0} {
      error "cts: the scan output's net [$net getName] has loads of its own"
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
# takes from the built tree once this flag is set. The wires are estimated
# first, so that the arrivals it reads include them.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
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
