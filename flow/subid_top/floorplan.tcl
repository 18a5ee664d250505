# ============================================================================
# floorplan.tcl : top outline, slice array, grid, pins and scan
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slices and band areas
# ----------------------------------------------------------------------------
# Slice s stands in row s/2 from the north and in column s%2. The cells of the
# band units are summed at their scan twins' size.
set north_units {u_dispatch*}
set south_units {u_result_merge* u_token_buckets* u_punt_queue* u_reg_file* u_ring_node* u_reset*}
set slices [dict create]
set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "subid_slice"} {
    if {![regexp {([0-7])\D*$} [$inst getName] -> index]} {
      error "floorplan: slice [$inst getName] has no index"
    }
    dict set slices $index $inst
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach pattern $north_units {
    if {[string match $pattern [$inst getName]]} {
      set north_area [expr {$north_area + $area}]
    }
  }
  foreach pattern $south_units {
    if {[string match $pattern [$inst getName]]} {
      set south_area [expr {$south_area + $area}]
    }
  }
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] slices, not 8"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# Descriptor and core clock north, result and punt south. The ring, its clock
# and reset and the top's own scan chains stand on the west edge beside the
# south band, where the ring node is placed. The scan pins of each slice row
# stand on the west edge beside the channel or band above that row.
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
  return $names
}
set north [port_names $block {desc_* core_clk core_rst_n scan_en}]
set south [port_names $block {result_* punt_*}]
set ring  [port_names $block {ring_* scan_in?0? scan_in?1? scan_out?0? scan_out?1?}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two columns of four slices around a 12 um spine, with 12 um channels
# between the rows. The bands hold their units at half density, and never
# less than 40 rows. The north band also carries both descriptor copies out
# to the columns, at about 37 free horizontal tracks a micron on M2, M4 and
# M6 after rails, straps and the routing margin, and the south band takes
# the west pins at every second M4 track. Slices stand on M4 and M5 tracks,
# so that their pins lie on the top's tracks, mirrored ones too.
set spine       12.0
set channel     12.0
set band_rows   40
set row_height  0.270
set site_width  0.054
set m4_pitch    0.048
set m5_pitch    0.048
set m5_offset   0.012
set margin_x    0.432
set margin_y    [expr {2 * $row_height}]
set halo        0.54

set left_x      $margin_x
set mirror_step [expr {fmod(2 * $m5_offset - $slice_width + 100 * $m5_pitch, $m5_pitch)}]
set right_x     [expr {floor(($left_x + $slice_width + $spine - $mirror_step) / $m5_pitch) * $m5_pitch + $mirror_step}]
set core_width  [expr {ceil(($right_x + $slice_width - $margin_x) / $site_width) * $site_width}]
set band_floor  [expr {$band_rows * $row_height}]
set tap_pins 0
foreach mterm [$slice_master getMTerms] {
  if {[string match tap_* [$mterm getName]]} {
    incr tap_pins
  }
}
set north_band  [expr {max($band_floor, $north_area / 0.5 / $core_width, 2 * $tap_pins / 37.0)}]
set south_band  [expr {max($band_floor, $south_area / 0.5 / $core_width, 2 * $m4_pitch * [llength $ring] + 2 * $halo)}]

set row_y [list [expr {ceil(($margin_y + $south_band) / $m4_pitch) * $m4_pitch}]]
for {set row 1} {$row < 4} {incr row} {
  set y [expr {floor(([lindex $row_y 0] + $slice_height + $channel) / $m4_pitch) * $m4_pitch}]
  set row_y [linsert $row_y 0 $y]
}
set core_rows   [expr {int(ceil(([lindex $row_y 0] + $slice_height + $north_band - $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slice array
# ----------------------------------------------------------------------------
# The left column is placed R0 and the right column MY, so that every slice's
# crossbar edge faces the spine.
dict for {index inst} $slices {
  set row [expr {$index / 2}]
  set column [expr {$index % 2}]
  place_macro \
    -macro_name  [$inst getName] \
    -location    [list [expr {$column ? $right_x : $left_x}] [lindex $row_y $row]] \
    -orientation [expr {$column ? "MY" : "R0"}] \
    -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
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
# The top's own cells take the slice pattern: M1 and M2 rails, M5 and M6
# straps. M7 straps cover the whole die and feed the slices' M6 supply pins.
# Vias from M6 to M7 are spread to 78 nm, since the kit's default array
# breaks the V6 spacing rule.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 1.000 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells subid_slice -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $ring  -region left:$margin_y-[expr {[lindex $row_y 3] - $halo}]
set placed [concat $north $south $ring]

for {set row 0} {$row < 4} {incr row} {
  set low [expr {[lindex $row_y $row] + $slice_height + $halo}]
  set high [expr {$row == 0 ? $die_height - $margin_y : [lindex $row_y [expr {$row - 1}]] - $halo}]
  set names {}
  foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {2 + 4 * $slice + $chain}]
      lappend names scan_in\[$bit\] scan_out\[$bit\]
    }
  }
  set_io_pin_constraint -pin_names $names -region left:$low-$high
  lappend placed {*}$names
}
foreach port [port_names $block *] {
  if {$port ni $placed} {
    error "floorplan: port $port has no edge"
  }
}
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
