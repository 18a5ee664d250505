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
set trunk  [odb::dbNet_create $block core_clk_root]
foreach iterm [$source getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$root findITerm A] connect $source
[$root findITerm Y] connect $trunk
$root setLocation [expr {[[$port getBBox] xMax] + 2000}] [[$port getBBox] yMin]
$root setPlacementStatus PLACED
puts "cts: [adopt_new_cells $block] new cells join their fences"
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each slice's core_clk pin is a sink whose Liberty view carries the slice's
# own tree as its clock tree path, so the top tree reaches that pin earlier
# than its own registers by the slice's insertion delay. The skew bound
# stays under the 30 ps that port registers may differ. Without a bound on
# the distance between its cells the builder crossed a slice row on M7 in
# one stage of up to 185 ps. With 80 um and the root buffer, skew at SS
# with the slices' trees fell from 519 to 340 ps on one placement.
set_cts_config \
  -root_buf  BUFx24_ASAP7_75t_L \
  -buf_list  {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers     80 \
  -max_skew                     25
puts "cts: [adopt_new_cells $block] new cells join their fences"
detailed_placement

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
