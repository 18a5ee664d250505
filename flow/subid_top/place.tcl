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
# The top's cells fill about a third of the bands, channels and spine, and
# the slices block the rest.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain 0 holds the top's core_clk flip-flops and chain 1 its ring_clk
# flip-flops, each starting and ending at the south-west corner, where their
# scan pins stand. Chain 2 + 4s + c runs through chain c of slice s.
set domains {0 core_clk 1 ring_clk}
foreach {chain clock} $domains {
  set order [lindex [pair_synchronizers $block [chain_orders [scan_flops $block $clock] 1 2700 south]] 0]
  stitch_chain $block $order scan_in\[$chain\] scan_out\[$chain\]
  puts "place: chain $chain on $clock holds [llength $order] flip-flops"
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

unset_dont_touch [get_nets scan_en]
puts "place: [buffer_tree $block scan_en BUFx4f_ASAP7_75t_R 16] buffers on scan_en"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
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
save_stage $results place

# ----------------------------------------------------------------------------
# First global route
# ----------------------------------------------------------------------------
# A trial route for congestion alone: the spine and the centre channel carry
# the crossbar ports of all eight slices.
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -allow_congestion \
  -congestion_report_file $results/place.congestion.rpt
write_congestion $results place {M2 M3 M4 M5 M6 M7}
