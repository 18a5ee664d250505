# ============================================================================
# place.tcl : top placement, scan chains, repair and first global route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/floorplan.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Each unit stays in its fence from the floorplan. Cells that the steps
# below add outside every unit join the fence they stand in, so that the
# legalizer keeps them there. The placer adds no buffers of its own, since
# the long nets get theirs by plan below.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0
puts "place: [adopt_new_cells $block] new cells join their fences"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain 0 holds the top's core_clk flip-flops and chain 1 its ring_clk
# flip-flops, each starting and ending at the south-west corner, where their
# scan pins stand. Chain 2 + 4s + c runs through chain c of slice s.
set domains {0 core_clk 1 ring_clk}
set listed {}
foreach {chain clock} $domains {
  set order [lindex [pair_synchronizers $block [chain_orders [scan_flops $block $clock] 1 2700 south]] 0]
  stitch_chain $block $order scan_in\[$chain\] scan_out\[$chain\]
  puts "place: chain $chain on $clock holds [llength $order] flip-flops"
  lappend listed [list chain$chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $order]]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "subid_slice"} {
    lappend slices $inst
  }
}
foreach inst $slices {
  regexp {([0-7])\D*$} [$inst getName] -> slice
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {2 + 4 * $slice + $chain}]
    set input [$inst findITerm scan_in\[$chain\]]
    set feed [port_net $block scan_in\[$bit\]]
    if {[$input getNet] ne $feed} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $feed
    }
    set output [$inst findITerm scan_out\[$chain\]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName].scan_out_$chain]
      $output connect $net
    }
    if {[lsearch [lmap port [$net getBTerms] { $port getName }] scan_out\[$bit\]] < 0} {
      drive_port $block scan_out\[$bit\] $net
    }
  }
}

# A chain through a slice holds that slice chain's flip-flops alone.
set slice_chains [read_chains $::env(FLOW_BLOCKS)/chains.txt]
foreach inst $slices {
  regexp {([0-7])\D*$} [$inst getName] -> slice
  foreach {name scan_in scan_out clock length} [concat {*}$slice_chains] {
    regexp {([0-3])$} $name -> chain
    set bit [expr {2 + 4 * $slice + $chain}]
    lappend listed [list [$inst getName]/$name scan_in\[$bit\] scan_out\[$bit\] $clock $length]
  }
}
write_chains $results/chains.txt [lsort -dictionary -index 1 $listed]

# ----------------------------------------------------------------------------
# Planned repeaters
# ----------------------------------------------------------------------------
# Nets between the bands and channels, such as the crossbar ports, the
# descriptor copies, the result chains, resets and credits, get a repeater in
# each band or channel that they reach, and at least every second row in
# those that they only cross. A stretch over two rows (some 380 um) took up
# to 560 ps at SS behind a BUFx4f and reached 1.7 ns of slew (run 20), so
# the repeaters are BUFx6f. A repeater in every channel crossed read +4.8 ps
# at placement against -72 ps, but its via stacks in the channels left
# 149,189 violations after the first detailed pass against 22,418 (run 21).
# The stretches are asked to keep to M6 and M7, since M7 is all they have
# over a slice, but the range is not kept in the saved design and the global
# route of this stage was seen to leave it as well (run 17), so the global
# routing margins below steer them. A pin up to 60 um from a slice's corner
# counts to the channel there. A net between two pins far apart along one
# channel or band gets a repeater every 120 um, and runs on M6 as well.
set dbu       [$block getDbUnitsPerMicron]
set strips    [free_strips $block]
set repeater  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set reach     [expr {round(60.0 * $dbu)}]
set spacing   [expr {round(120.0 * $dbu)}]
set trunks    {}
set runs      {}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set planned [plan_repeaters $block $net $strips $repeater $reach 4 2]
  if {[llength $planned] > 0} {
    lappend trunks {*}$planned
  } else {
    lappend runs {*}[plan_run $block $net $strips $repeater $reach $spacing]
  }
}
foreach net [concat $trunks $runs] {
  $net setDoNotTouch 1
}
restrict_routing_layers [lmap net [concat $trunks $runs] { $net getName }] M6 M7
puts "place: [llength $trunks] planned stretches, [llength $runs] along a channel or band"
puts "place: [adopt_new_cells $block] new cells join their fences"

# The planned repeaters are legalized and then fixed where the plan put
# them. The timing repairs had pulled launch buffers up to 20 um along the
# channels towards the crossbars at the spine, where their via stacks met.
detailed_placement
set fixed 0
foreach inst [$block getInsts] {
  if {[regexp {_(launch|stretch_[0-9]+|local_[0-9]+|run_[0-9]+)$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "place: $fixed planned repeaters fixed"

# The scan enable tree is built as in run 20. Branch buffers with six loads
# (as in the slice) and repairs with the scan enable's case lifted were
# tried in run 21: the repairs merged levels of the tree (up to 81 loads a
# net, and 31 with the branch buffers alone, against the plan's 16), and
# the routed tree's top net still reached 3.95 ns of slew on M5.
unset_dont_touch [get_nets scan_en]
puts "place: [buffer_tree $block scan_en BUFx4f_ASAP7_75t_R 16] buffers on scan_en"

# Every port that switches meets a buffer or an inverter, not logic.
puts "place: [buffer_bare_ports $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] {core_clk ring_clk}] ports buffered"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Where the worst ends stay out of reach, the repair would stop early and
# leave easy ends, such as weak drivers of long nets, as they are.
set_opt_config -close_reachable 1
estimate_parasitics -placement
repair_design
repair_timing -setup
puts "place: [adopt_new_cells $block] new cells join their fences"
detailed_placement

# The timing repair moves cells along their paths, and the legalizer moves
# what stands over a slice or in a full fence, so drivers can end up far
# from their loads. A second round repairs from the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup
puts "place: [adopt_new_cells $block] new cells join their fences"
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $results/place.endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/place.timing.rpt
write_figures $results place
report_regions $block
save_stage $results place

# ----------------------------------------------------------------------------
# First global route
# ----------------------------------------------------------------------------
# A trial route for congestion alone, above all beside the middle rows,
# where the spine and M7 over the slices carry the crossbar ports between
# the lanes. M2 holds the rails and the pins of the cells and keeps the
# widest margin for detailed routing. M6 and M7 keep half and a third of
# their tracks back. The global route gives the long stretches to them
# first, for their low resistance, and with a tenth kept back the detailed
# router left four in five of its violations on M6, M7 and V6, where every
# stretch's via stack meets the grid's straps (run 17).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.50
set_global_routing_layer_adjustment M7 0.35
limit_beside_blocks $block 0.2
global_route \
  -allow_congestion \
  -congestion_report_file $results/place.congestion.rpt
write_congestion $results place {M2 M3 M4 M5 M6 M7}
