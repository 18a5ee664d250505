# ============================================================================
# stage.tcl : stage databases and figures
# ============================================================================

proc save_stage {results stage} {
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Utilization counts cells and macros over the core, taps aside, as the
# floorplan is sized. The second figure adds the taps.
proc write_figures {results stage} {
  set block [ord::get_db_block]
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set scan_flops 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $scale}]

  set figures [list \
    die_width_um        [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
    die_height_um       [expr {[$die dy] / double([$block getDbUnitsPerMicron])}] \
    core_area_um2       $core_area \
    macro_area_um2      $macro_area \
    cell_area_um2       $cell_area \
    tap_area_um2        $tap_area \
    utilization_pct     [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    utilization_taps_pct [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] \
    cells               $cells \
    flops               $flops \
    scan_flops          $scan_flops \
    slvt_pct            [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]
  if {[$block getRows] ne ""} {
    lappend figures \
      setup_wns_ss_ps [sta::worst_slack -max -scene slow] \
      setup_tns_ss_ps [sta::total_negative_slack -max -scene slow] \
      hold_wns_ps     [sta::worst_slack -min]
  }

  set handle [open $results/$stage.figures w]
  foreach {name value} $figures {
    if {[string is integer -strict $value]} {
      puts $handle [format "%-22s %12d" $name $value]
    } else {
      puts $handle [format "%-22s %12.2f" $name $value]
    }
  }
  close $handle
  puts "figures of $stage:"
  foreach {name value} $figures {
    puts [format "  %-22s %12.2f" $name $value]
  }
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The global route's use of each gcell counts blocked tracks too, so a gcell
# under a macro or strap reads full. Overflow is use beyond the tracks. Each
# gcell is drawn by its fullest layer: blue empty, green half full, yellow
# nearly full, grey exactly full or blocked, red to white for overflow of up
# to twice the tracks.
proc write_congestion {results stage layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set fullest [lrepeat [expr {$columns * $rows}] 0.0]
  set figures {}
  set total_overflow 0.0
  set crowded [dict create]
  foreach name $layers {
    set layer [$tech findLayer $name]
    set overflow 0.0
    set over 0
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set tracks [$grid getCapacity $layer $x $y]
        set used [$grid getUsage $layer $x $y]
        set index [expr {$y * $columns + $x}]
        if {$used > $tracks} {
          set overflow [expr {$overflow + $used - $tracks}]
          incr over
          dict set crowded $index 1
        }
        set ratio [expr {$tracks > 0 ? $used / double($tracks) : ($used > 0 ? 2.0 : 0.0)}]
        if {$ratio > [lindex $fullest $index]} {
          lset fullest $index $ratio
        }
      }
    }
    set total_overflow [expr {$total_overflow + $overflow}]
    lappend figures [format "%-4s overflow %10.0f tracks  gcells over %8d" $name $overflow $over]
  }
  set share [expr {100.0 * [dict size $crowded] / ($columns * $rows)}]
  lappend figures [format "all  overflow %10.0f tracks  gcells over %5.2f%% of %d" $total_overflow $share [expr {$columns * $rows}]]

  set handle [open $results/$stage.congestion w]
  puts $handle [join $figures \n]
  close $handle
  puts "congestion of $stage:"
  puts [join $figures \n]

  set pixels {}
  for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line ""
    for {set x 0} {$x < $columns} {incr x} {
      set ratio [lindex $fullest [expr {$y * $columns + $x}]]
      if {$ratio > 1.0} {
        set white [expr {min(255, int(255 * ($ratio - 1.0)))}]
        set colour [list 255 $white $white]
      } elseif {$ratio == 1.0} {
        set colour {96 96 96}
      } elseif {$ratio > 0.5} {
        set colour [list [expr {int(510 * ($ratio - 0.5))}] 255 0]
      } else {
        set green [expr {int(510 * $ratio)}]
        set colour [list 0 $green [expr {255 - $green}]]
      }
      append line [binary format c3 $colour]
    }
    lappend pixels $line
  }
  write_png $results/$stage.congestion.png $columns $rows $pixels
}

# Writes rows of 8-bit RGB pixels as a PNG file.
proc write_png {file width height rows} {
  set raw ""
  foreach row $rows {
    append raw \x00 $row
  }
  set handle [open $file wb]
  puts -nonewline $handle "\x89PNG\r\n\x1a\n"
  foreach {type data} [list \
      IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
      IDAT [zlib compress $raw] \
      IEND ""] {
    puts -nonewline $handle [binary format I [string length $data]]
    puts -nonewline $handle $type$data
    puts -nonewline $handle [binary format I [zlib crc32 $type$data]]
  }
  close $handle
}
