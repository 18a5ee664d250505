# ============================================================================
# floorplan.tcl : slice outline, SRAM columns, grid, pins and scan
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Cells count at their scan twins' size, since the swap follows the outline.
set cell_area 0.0
set macro_area 0.0
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    if {![regexp {u_sram([0-7])} [$inst getName] -> index]} {
      error "floorplan: SRAM [$inst getName] has no index"
    }
    dict set srams $index $inst
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[dict size $srams] != 8} {
  error "floorplan: found [dict size $srams] table SRAMs, not 8"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two stacked SRAMs set the height. The width follows from 56% utilization of
# cells and macros over the core. The grid of 0.432 um holds whole sites
# (0.054), M1 and M3 tracks (0.036) and M4 and M5 tracks (0.048); heights step
# by rows (0.27) and SRAMs by M4 tracks, so their pins lie on the tracks.
set utilization 0.56
set grid        0.432
set row_height  0.270
set m4_pitch    0.048
set m5_pitch    0.048
set sram_width  16.72
set sram_height 84.0

# The two SRAMs of a column stand 0.96 um (20 M4 tracks) apart. Abutted, the
# wires to the lower one's top pins touched the upper one's obstruction, and
# the router left shorts on M4 there.
set sram_gap    0.96

set margin_x    $grid
set margin_y    [expr {2 * $row_height}]
set sram_y      [expr {ceil($margin_y / $m4_pitch) * $m4_pitch}]
set core_rows   [expr {int(ceil(($sram_y + 2 * $sram_height + $sram_gap - $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {round(($cell_area + $macro_area) / $utilization / $core_height / $grid) * $grid}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# SRAM 4h + w holds way w for index bit h: column w, bottom row for h = 0.
# The four columns stand on the west side in facing pairs, ways 0 and 1
# around the first compare channel and ways 2 and 3 around the second. The
# pins are on the master's west edge, so the west column of a pair is
# mirrored (MY) and both face the channel. Columns 1 and 2 stand back to back.
#
# The channel holds the read registers, compares and 2:1 read selects of two
# ways (about 140 um2) and up to five hold buffers on each of the 138 inputs
# of its four SRAMs (about 200 um2), at 25% density over 168 um for wiring to
# 1,068 SRAM pins, which gives about 8 um. Keep-outs of 0.54 um on each SRAM
# edge and a hold strip on each pin edge bring it to 12 um.
set channel     12.0
set halo        0.54
set column_x    {}
set x           $margin_x
foreach way {0 1 2 3} {
  lappend column_x $x
  set x [expr {$x + $sram_width}]
  if {$way == 0 || $way == 2} {
    set x [expr {$x + $channel}]
  }
  set x [expr {ceil($x / $grid) * $grid}]
}
set logic_x [expr {$x + $halo}]

foreach way {0 1 2 3} {
  set orientation [expr {$way % 2 == 0 ? "MY" : "R0"}]
  foreach row {0 1} {
    set inst [dict get $srams [expr {4 * $row + $way}]]
    place_macro \
      -macro_name  [$inst getName] \
      -location    [list [lindex $column_x $way] [expr {$sram_y + $row * ($sram_height + $sram_gap)}]] \
      -orientation $orientation \
      -exact
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Hold strips
# ----------------------------------------------------------------------------
# The placer keeps logic out of a strip along each pin edge, and hold
# buffers, added later by the legalizer, go there. The strip takes five
# buffers on every input except the clock at half density.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_area   [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
set sram_inputs 0
foreach mterm [[[dict get $srams 0] getMaster] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
    incr sram_inputs
  }
}
set strip [expr {ceil(5 * $sram_inputs * $hold_area / (0.5 * $sram_height) / $grid) * $grid}]
foreach way {0 1 2 3} {
  set x [lindex $column_x $way]
  if {$way % 2 == 0} {
    set x0 [expr {$x + $sram_width + $halo}]
    set x1 [expr {$x0 + $strip}]
  } else {
    set x1 [expr {$x - $halo}]
    set x0 [expr {$x1 - $strip}]
  }
  create_blockage -soft -region [list $x0 $sram_y $x1 [expr {$sram_y + 2 * $sram_height + $sram_gap}]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Taps stand 25 um apart, inside the kit's 30 um, and every row piece ends in
# a tap on both sides, so the short rows of the channels are covered too.
set tap TAPCELL_ASAP7_75t_R
tapcell \
  -distance       25 \
  -tapcell_master $tap \
  -endcap_master  $tap \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps over the whole slice, and M5 straps over
# each SRAM down to its M4 supply pins. The M6 straps are the supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The top's crossbars stand as two halves, in the north and the south band.
# The pins of the north half stand on the north edge and those of the south
# half on the south edge, on M5 over the inner side, so that each wire
# enters its band at its own x and crosses the rows between on M7. The
# configuration bus stands with the north half. The clock stays on the east
# edge, which faces the spine.
# Descriptor tap, credits, reset, position and scan stand on the north
# edge, in bit order and evenly spread over the SRAM columns, so that the
# top carries the descriptor copy on M7 over the outer part of each slice
# column. The engine result stands on the south edge over the outer end of
# the logic, close to its output register, since its budget inside the
# slice holds little more than clock-to-output.
proc port_names {block patterns} {
  set names {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set north [port_names $block {tap_* credit_* rst_n slice_id* scan_*}]
set south [port_names $block {engine_result_*}]
set east  [port_names $block {core_clk}]
set crossbar [port_names $block {lookup_req_* lookup_rsp_* bank_req_* bank_rsp_* cfg_*}]
set crossbar_north {}
set crossbar_south {}
foreach pair [lsort -integer -index 0 [lmap name $crossbar { list [port_lane $name] $name }]] {
  lassign $pair lane name
  if {$lane == 0} {
    lappend crossbar_north $name
  } else {
    lappend crossbar_south $name
  }
}

# Interleaved buses
# Each bus of a half spreads over the whole span, its bits taking every
# k-th place, so that the top's repeaters of a bus do not crowd the spine's
# end of the span, where the request and response buses stood in name order
# and the channels ran out of tracks.
proc interleave {names} {
  set buses [dict create]
  foreach name $names {
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend buses $bus $name
  }
  set keyed {}
  dict for {bus members} $buses {
    set count [llength $members]
    set index 0
    foreach name [lsort -dictionary $members] {
      lappend keyed [list [expr {($index + 0.5) / $count}] $name]
      incr index
    }
  }
  return [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
}
set crossbar_north [interleave $crossbar_north]
set crossbar_south [interleave $crossbar_south]
set placed [concat $north $south $east $crossbar]
foreach port [port_names $block *] {
  if {$port ni $placed} {
    error "floorplan: port $port has no edge"
  }
}

# M5 tracks along an edge between x0 and x1, clear of the slice's own M5
# straps, so that the wire from each pin drops straight into the core.
proc free_m5_tracks {block x0 x1 pitch offset clearance} {
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq "M5" && [$box getDX] < [$box getDY]} {
          lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
  set tracks {}
  for {set x [expr {ceil(($x0 - $offset) / $pitch) * $pitch + $offset}]} {$x <= $x1} {set x [expr {$x + $pitch}]} {
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$x > $low - $clearance && $x < $high + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Pins spread evenly over the free tracks of a span.
proc spread_pins {names tracks y layer} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "floorplan: [llength $tracks] tracks for $count pins"
  }
  set index 0
  foreach name $names {
    set track [expr {int($index * [llength $tracks] / double($count))}]
    place_pin -pin_name $name -layer $layer -location [list [lindex $tracks $track] $y] -force_to_die_boundary
    incr index
  }
}

set m5_offset  0.012
set clearance  0.060
# The crossbar pins keep 6 um off the edge that faces the spine, so that
# the top's launch buffers beside them leave the spine's ends of the
# channels to the wires that cross there.
set inner_x1   [expr {$die_width - 6.0}]
spread_pins $north [free_m5_tracks $block [expr {$margin_x + 1.0}] [expr {$logic_x - 1.0}] $m5_pitch $m5_offset $clearance] $die_height $pin_layer_vertical
spread_pins $crossbar_north [free_m5_tracks $block [expr {$logic_x + 1.0}] $inner_x1 $m5_pitch $m5_offset $clearance] $die_height $pin_layer_vertical

set result_band 30.0
set result_x1   [expr {$logic_x + 1.0 + $result_band}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$logic_x + 1.0}]-$result_x1
spread_pins $crossbar_south [free_m5_tracks $block [expr {$result_x1 + 1.0}] $inner_x1 $m5_pitch $m5_offset $clearance] 0 $pin_layer_vertical

set m4_offset 0.012
set y [expr {round($die_height / 2 / $m4_pitch) * $m4_pitch + $m4_offset}]
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary

place_pins \
  -hor_layers       $pin_layer_horizontal \
  -ver_layers       $pin_layer_vertical \
  -corner_avoidance 1.0

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
puts "floorplan: [swap_scan_flops $block scan_en] flip-flops swapped to scan"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
write_figures $results floorplan
save_stage $results floorplan
