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
# Slices and units
# ----------------------------------------------------------------------------
# Slice s stands in row s/2 from the north and in column s%2. Each unit of
# the top has its place in the plan: dispatch in the north band, the
# crossbars at the die centre, the result chain stage of each row in the
# channel below it (the last one in the south band), and merge, buckets,
# punt queue, registers and reset in the south band, with the ring node at
# its west end.
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "subid_slice"} {
    if {![regexp {([0-7])\D*$} [$inst getName] -> index]} {
      error "floorplan: slice [$inst getName] has no index"
    }
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] slices, not 8"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set units [dict create \
  dispatch  {{^u_dispatch\.} {^dispatch_reset}} \
  chain_0_0 {{^g_column\[0\]\.u_chain\.g_row\[0\]\.}} \
  chain_1_0 {{^g_column\[1\]\.u_chain\.g_row\[0\]\.}} \
  chain_0_1 {{^g_column\[0\]\.u_chain\.g_row\[1\]\.}} \
  chain_1_1 {{^g_column\[1\]\.u_chain\.g_row\[1\]\.}} \
  chain_0_2 {{^g_column\[0\]\.u_chain\.g_row\[2\]\.}} \
  chain_1_2 {{^g_column\[1\]\.u_chain\.g_row\[2\]\.}} \
  chain_0_3 {{^g_column\[0\]\.u_chain\.g_row\[3\]\.}} \
  chain_1_3 {{^g_column\[1\]\.u_chain\.g_row\[3\]\.}} \
  south     {{^u_result_merge\.} {^u_reset\.(u_|(?!slice_rst_n)[^.]*\$)} {^merge_reset}} \
  registers {{^u_reg_file\.}} \
  ring      {{^u_ring_node\.}}]
set unit_areas [dict create]
dict for {unit patterns} $units {
  dict set unit_areas $unit [unit_area $block $patterns]
}

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# Descriptor north, result and punt south. The ring, its clock and reset and
# the top's own scan chains stand on the west edge beside the south band,
# where the ring node is placed. The scan pins of each slice row stand on the
# west edge beside the channel or band above that row. The core clock enters
# on the west edge at the centre channel, nearest to the middle of its
# sinks, since from the north edge its root wire alone took 500 ps.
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
set north [port_names $block {desc_* core_rst_n scan_en}]
set south [port_names $block {result_* punt_*}]
set ring  [port_names $block {ring_* scan_in?0? scan_in?1? scan_out?0? scan_out?1?}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two columns of four slices around a 12 um spine, with 12 um channels
# between the rows. The north band holds the dispatcher at half density and
# the south band its units at 40%, which leaves room for the repairs, and
# neither is less than 40 rows. The north band also carries both descriptor copies out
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
set north_area  [dict get $unit_areas dispatch]
set south_area  0.0
foreach unit {south registers ring chain_0_3 chain_1_3} {
  set south_area [expr {$south_area + [dict get $unit_areas $unit]}]
}

# Each band also carries one crossbar half in a lane of its own along its
# edge next to the slice rows. At the spine, half of all the wires between
# a half and the eight slices cross from one column to the other, and they
# may take at most 55% of the lane's free horizontal tracks, so that the
# half's own cells find room for their wiring. The lane reaches 70 um into
# each column, past the inner sides where the slices' crossbar pins stand.
set half_pins [dict create 0 0 1 0]
foreach mterm [$slice_master getMTerms] {
  set name [$mterm getName]
  if {[regexp {^(lookup_req|lookup_rsp|bank_req|bank_rsp)_} $name]} {
    set half [port_lane $name]
    dict incr half_pins $half [llength [$mterm getMPins]]
  }
}
set crossing    [expr {max([dict get $half_pins 0], [dict get $half_pins 1]) * 8 / 2}]
set lane_height [expr {ceil($crossing / (0.55 * 37.0) / $row_height) * $row_height}]
set lane_reach  70.0
puts [format "floorplan: crossbar halves with %d and %d pins a slice, %d wires across the spine, lanes %.2f um" \
  [dict get $half_pins 0] [dict get $half_pins 1] $crossing $lane_height]

set north_band  [expr {max($band_floor, $north_area / 0.5 / $core_width, 2 * $tap_pins / 37.0) + $lane_height}]
set south_band  [expr {max($band_floor, $south_area / 0.4 / $core_width, 2 * $m4_pitch * [llength $ring] + 2 * $halo) + $lane_height}]

set row_y [list [expr {ceil(($margin_y + $south_band) / $m4_pitch) * $m4_pitch}]]
for {set row 1} {$row < 4} {incr row} {
  set y [expr {floor(([lindex $row_y 0] + $slice_height + $channel) / $m4_pitch) * $m4_pitch}]
  set row_y [linsert $row_y 0 $y]
}
set core_rows   [expr {int(ceil(([lindex $row_y 0] + $slice_height + $north_band - $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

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

# The die's margins beside the slice rows are 0.43 um wide. The global
# route ran result chain stretches down them on M5 and M6, where the
# detailed router left tens of thousands of violations (run 17), so they
# are closed to routing below M7.
set die [$block getDieArea]
dict for {index inst} $slices {
  set bbox [$inst getBBox]
  set edge_x [expr {[$inst getOrient] eq "MY" ? [$bbox xMax] : [$bbox xMin]}]
  set outer_x [expr {[$inst getOrient] eq "MY" ? [$die xMax] : [$die xMin]}]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
      [expr {min($edge_x, $outer_x)}] [$bbox yMin] [expr {max($edge_x, $outer_x)}] [$bbox yMax]
  }
}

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
set low  [expr {[lindex $row_y 2] + $slice_height + $halo}]
set high [expr {[lindex $row_y 1] - $halo}]
set_io_pin_constraint -pin_names core_clk -region left:$low-$high
lappend placed core_clk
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
# Placement regions
# ----------------------------------------------------------------------------
# Each unit is fenced to its place, so that the spine away from the centre
# holds only repeaters. Fences keep half a micron off the slices. The result
# chain stage of each row stands at the outer end of the channel below it,
# where the column's chain comes down on M7, and the descriptor repeaters
# join it there. That of the last row stands at the end of the south band,
# beside the ring node in the west. The register file stands in the middle
# of the south band, with the merge, buckets and punt queue on both sides,
# since its reads of the counters and buckets are deep and were pulled apart
# over the whole band. Only the registers of the reset unit are fenced, so
# that its gates follow the registers that drive them.
#
# The crossbars stand as two halves, one in each band, each a whole switch
# for its share of the data bits with its own queues and arbiters, since a
# select cannot reach from one band to the other within a cycle. Each half
# is fenced in a lane along its band's edge next to the slice rows, around
# the spine. A half's cells are found from its instance names.
# The last stage of each half's table-write request, its reset registers,
# and the configuration stage of the first row stand with it.
set crossbar_halves [dict create \
  crossbar_north {{^u_(request|response)_crossbar_north\.} {^u_write_request_north2\.} {^(request|response)_reset_north} {^u_config_stage_row1\.}} \
  crossbar_south {{^u_(request|response)_crossbar_south\.} {^u_write_request_south2\.} {^(request|response)_reset_south}}]
dict for {half patterns} $crossbar_halves {
  dict set units $half $patterns
  dict set unit_areas $half [unit_area $block $patterns]
}

# The result chain stages fill their fences to 30%. At 60% and at 45% the
# global route overflowed at the outer ends of the two upper channels, on
# the stages' own entries and launch nets, and over the slices' outer edges,
# where the links between stages cross a row (runs 13 and 14).
set stage_density 0.30

set core_x0  $margin_x
set core_x1  [expr {$margin_x + $core_width}]
set core_y0  $margin_y
set core_y1  [expr {$margin_y + $core_height}]
set spine_x0 [expr {$left_x + $slice_width + $halo}]
set spine_x1 [expr {$right_x - $halo}]
set north_y0 [expr {[lindex $row_y 0] + $slice_height + $halo}]
set south_y1 [expr {[lindex $row_y 3] - $halo}]

proc channel_below {row} {
  global row_y slice_height halo
  return [list [expr {[lindex $row_y [expr {$row + 1}]] + $slice_height + $halo}] [expr {[lindex $row_y $row] - $halo}]]
}

proc fence_length {unit density width} {
  global unit_areas
  return [expr {ceil([dict get $unit_areas $unit] / $density / $width)}]
}

lassign [channel_below 0] y0 y1
set channel_height [expr {$y1 - $y0}]
set spine_width    [expr {$spine_x1 - $spine_x0}]

# The south band's units keep its southern part, below the crossbar lane.
set units_y1    [expr {$south_y1 - $lane_height}]
set band_height [expr {$units_y1 - $core_y0}]
set ring_x1     [expr {$core_x0 + [fence_length ring 0.4 $band_height]}]
set last_x0     [expr {$ring_x1 + [fence_length chain_0_3 $stage_density $band_height]}]
set last_x1     [expr {$core_x1 - [fence_length chain_1_3 $stage_density $band_height]}]
set file_half   [expr {ceil([fence_length registers 0.5 $band_height] / 2.0)}]
set file_x0     [expr {($core_x0 + $core_x1) / 2 - $file_half}]
set file_x1     [expr {($core_x0 + $core_x1) / 2 + $file_half}]
set fences [dict create \
  ring      [list [list $core_x0 $core_y0 $ring_x1 $units_y1]] \
  chain_0_3 [list [list $ring_x1 $core_y0 $last_x0 $units_y1]] \
  south     [list [list $last_x0 $core_y0 $file_x0 $units_y1] [list $file_x1 $core_y0 $last_x1 $units_y1]] \
  registers [list [list $file_x0 $core_y0 $file_x1 $units_y1]] \
  chain_1_3 [list [list $last_x1 $core_y0 $core_x1 $units_y1]]]

foreach row {0 1 2} {
  lassign [channel_below $row] y0 y1
  dict set fences chain_0_$row [list [list $core_x0 $y0 [expr {$core_x0 + [fence_length chain_0_$row $stage_density $channel_height]}] $y1]]
  dict set fences chain_1_$row [list [list [expr {$core_x1 - [fence_length chain_1_$row $stage_density $channel_height]}] $y0 $core_x1 $y1]]
}

# The configuration stage of rows 2 to 4 stands in the channel above its
# row at the spine, between the slices' pins of the two columns, and that of
# the register file with the file.
foreach row {2 3 4} {
  dict set units config_$row [list "^u_config_stage_row$row\\."]
  dict set unit_areas config_$row [unit_area $block [dict get $units config_$row]]
  lassign [channel_below [expr {$row - 2}]] y0 y1
  set half [expr {max(10.0, ceil([dict get $unit_areas config_$row] / 0.5 / $channel_height / 2.0))}]
  dict set fences config_$row [list [list [expr {($spine_x0 + $spine_x1) / 2 - $half}] $y0 [expr {($spine_x0 + $spine_x1) / 2 + $half}] $y1]]
}
dict lappend units registers {^u_config_stage_file\.}

# Each crossbar lane spans the spine and the inner sides of both columns,
# where the slices' crossbar pins stand, and the rest of its strip stays
# free for repeaters. The dispatcher keeps the north band above its lane.
set lane_x0 [expr {$spine_x0 - $lane_reach}]
set lane_x1 [expr {$spine_x1 + $lane_reach}]
set dispatch_y0 [expr {$north_y0 + $lane_height}]
dict set fences dispatch       [list [list $core_x0 $dispatch_y0 $core_x1 $core_y1]]
dict set fences crossbar_north [list [list $lane_x0 $north_y0 $lane_x1 $dispatch_y0]]
dict set fences crossbar_south [list [list $lane_x0 $units_y1 $lane_x1 $south_y1]]
foreach half {crossbar_north crossbar_south} {
  set fill [expr {[dict get $unit_areas $half] / (($lane_x1 - $lane_x0) * $lane_height)}]
  puts [format "floorplan: %s lane %.1f x %.1f um, %.0f%% filled by its cells" $half [expr {$lane_x1 - $lane_x0}] $lane_height [expr {100 * $fill}]]
  if {$fill > 0.5} {
    error "floorplan: $half fills its lane to [format %.0f [expr {100 * $fill}]]%"
  }
}

dict for {unit boxes} $fences {
  set group [create_region $block $unit $boxes]
  add_units $block $group [dict get $units $unit]
}

# Slice resets leave the south band through two registers for each slice.
# The second stands in the channel or band above its slice, at the outer
# end, beside the slice's reset pin, and the first halfway there. The reset
# of each result chain starts at the chain's middle stage.
foreach slice [dict keys $slices] {
  set row    [expr {$slice / 2}]
  set column [expr {$slice % 2}]
  set last   [expr {$row == 0 ? "dispatch" : "chain_${column}_[expr {$row - 1}]"}]
  set first  [lindex {chain_0_1 chain_0_1 chain_0_2 south} $row]
  if {$first ne "south"} {
    set first chain_${column}_[string index $first end]
  }
  foreach {pattern fence} [list "^u_reset\\.slice_rst_n\\\[$slice\\\]" $last "^u_reset\\.slice_rst_n_stage\\\[$slice\\\]" $first] {
    set group [[$block findRegion $fence] getGroups]
    add_units $block [lindex $group 0] [list $pattern]
  }
}
foreach column {0 1} {
  add_units $block [lindex [[$block findRegion chain_${column}_1] getGroups] 0] [list "^chain_reset\\\[$column\\\]"]
}
puts "floorplan: [add_followers $block] cells join the unit that drives them"
report_regions $block

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
write_figures $results floorplan
save_stage $results floorplan
