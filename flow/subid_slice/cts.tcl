# ============================================================================
# cts.tcl : slice clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/place.odb

# Estimates of wires then foretell the extraction of the routed slice. The
# kit's wire values alone put a descriptor input at a third of its routed
# capacitance, and hold repair padded it for wire that was not there.
set_extraction_rules_file $platform/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the eight SRAMs on a macro tree of their own and
# clock them well before the registers around them, which costs hold buffers
# on every SRAM input. Their clock pins leave the net now and join the
# register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off core_clk"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Low-threshold buffers only, so that no leaf net is inverted and the tree
# stays short. The skew bound keeps the builder from spending skew on paths,
# and keeps every port register within the port skew of the mean arrival.
clock_tree_synthesis \
  -buf_list     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf     BUFx16f_ASAP7_75t_L \
  -no_inverters \
  -max_skew     20 \
  -apply_ndr    root_only
report_cts -out_file $results/cts.tree.rpt

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------
# Leaf nets are found from the root through buffers only, so that no net
# behind a clock gate is taken.
set leaves {}
set front [list [$block findNet core_clk]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach pin [[$load getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  set front $next
}
puts "cts: [llength $leaves] ungated leaf nets"

# An SRAM clock pin loads 25 fF, fifty flip-flops' worth. A leaf that took
# two of them from 40 um away left its own registers at 130 ps of clock
# slew, so each SRAM gets a buffer of its own beside its clock pin instead,
# fed from the net that feeds the nearest leaf driver. It then stands at the
# depth of a leaf and loads no register's leaf.
set sram_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net $leaves {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver [$driver getInst]
      set best_distance $distance
    }
  }
  set feed [[$best_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_driver sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s fed beside its pin from %s, the feed of %s %.1f um away" \
    [[$pin getInst] getName] [$feed getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The SDC is read again so that port delays count from the registers' mean
# clock arrival, with the wires estimated first so that it counts them.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap pin buffers
# ----------------------------------------------------------------------------
# The tap pins stand over the SRAM columns, up to 80 um from their registers,
# and the top's driver on that wire reached the register with up to 260 ps
# of slew. Each tap input whose load lies over 10 um from its pin gets a
# strong buffer in the top row, at the point nearest the pin on the way to
# its loads, so the top drives only the stub. The stub is kept from repairs,
# so that no hold buffer lands ahead of the pin buffer. A buffer in the row
# nearest the pin but away from its loads sent more wire back over the SRAMs
# and routed worse.
set dbu [$block getDbUnitsPerMicron]
set tap_buffer [get_lib_cells BUFx8_ASAP7_75t_R]
set tap_reach  [expr {10 * $dbu}]
set top_row_y 0
foreach row [$block getRows] {
  set top_row_y [expr {max($top_row_y, [[$row getBBox] yMin])}]
}
set top_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $top_row_y} {
    lappend top_segments [list [$box xMin] [$box xMax]]
  }
}
set buffered 0
foreach port [$block getBTerms] {
  if {![string match tap_* [$port getName]] || [$port getIoType] ne "INPUT"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set pin_x [[$port getBBox] xCenter]
  set pin_y [[$port getBBox] yCenter]
  set far 0
  set xs {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    if {abs($x - $pin_x) + abs($y - $pin_y) > $tap_reach} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set best ""
  foreach segment $top_segments {
    lassign $segment low high
    set x [expr {min(max($pin_x, $low), $high)}]
    set cost [expr {abs($x - $pin_x) + abs($x - $load_x)}]
    if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && abs($x - $pin_x) < abs($best - $pin_x))} {
      set best $x
      set best_cost $cost
    }
  }
  insert_buffer -buffer_cell $tap_buffer -net [get_nets [$net getName]] \
    -location [list [expr {$best / double($dbu)}] [expr {$top_row_y / double($dbu)}]] \
    -buffer_name tap_pin_buffer
  set_dont_touch [get_nets [[$port getNet] getName]]
  incr buffered
}
puts "cts: $buffered tap inputs buffered beside their pins"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup repair changes only the cells of failing paths, since sizing the
# whole slice for slack took 38% of its cells to SLVT. Each data input
# has a narrow window, since its delay counts from the mean arrival with the
# late derate and its register captures with the early one, so hold is
# repaired to zero first, setup recovered, and the margin added where setup
# allows. The margin of 6 ps covers flat timing of the top, which reads hold
# inside a slice 4 to 6 ps worse than the slice alone.
repair_timing -setup -few_cells
repair_timing -hold -allow_setup_violations
repair_timing -setup -few_cells
repair_timing -hold -hold_margin 6

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every input that switches meets a buffer. The tap pin buffers and hold
# repair buffered most of them, and the rest, which reach logic or a
# register directly, get one amid their cells.
set port_buffer [get_lib_cells BUFx4_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$net getName] in {core_clk scan_en}} {
    continue
  }
  set direct 0
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set direct 1
    }
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$direct} {
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_buffer
    incr buffered
  }
}
puts "cts: $buffered ports buffered"
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $results/cts.clock.rpt
file delete -force $report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $report
  report_clock_skew -setup -scenes $scene -digits 1 >> $report
  report_clock_skew -hold -scenes $scene -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end > $results/cts.endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/cts.timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $results/cts.hold.rpt
write_figures $results cts
save_stage $results cts
