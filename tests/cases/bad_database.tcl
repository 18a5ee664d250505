# ============================================================================
# bad_database.tcl : database spoiled for one target check
# ============================================================================
# FLOW_CASE names the fault, FLOW_DATABASE the good input, FLOW_OUT the result.

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

switch $::env(FLOW_CASE) {
  wide_channel {
    # The bottom row of slices moves 2 um south, so its channel is 14 um.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "subid_slice" && [regexp {^u_slice[67]$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 2 * $dbu}]
      }
    }
  }
  slvt_heavy {
    # Every RVT and LVT cell of a known SLVT twin is swapped, 100% SLVT.
    set database [ord::get_db]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} {
        set twin [$database findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
        }
      }
    }
  }
  large_core {
    # Die and core grow by 20 um each way, below 56% utilization.
    set die  [$block getDieArea]
    set grow [expr {20 * $dbu}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [expr {[$die yMax] + $grow}]]
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [expr {[$core yMax] + $grow}]]
  }
  pin_moved {
    # The first descriptor data pin goes to the south edge.
    set port [$block findBTerm {desc_data[0]}]
    set pin  [lindex [$port getBPins] 0]
    set box  [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set depth [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    set y [[$block getDieArea] yMin]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $depth}]
    $pin setPlacementStatus PLACED
  }
  pin_outer {
    # A slice's first bank request pin goes to the north edge's outer end.
    set port [$block findBTerm {bank_req_data[0]}]
    set pin  [lindex [$port getBPins] 0]
    set box  [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set depth [expr {[$box yMax] - [$box yMin]}]
    set x [expr {[[$block getDieArea] xMin] + 2 * $dbu}]
    set y [expr {[[$block getDieArea] yMax] - $depth}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $depth}]
    $pin setPlacementStatus PLACED
  }
  open_and_short {
    # The first wired net with three or more pins loses its wire, and the
    # first BUFx2 cell of a routed database moves one site east under its
    # neighbours' wires.
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 3} {
        odb::dbWire_destroy [$net getWire]
        puts "unwired [$net getName]"
        break
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        puts "moved [$inst getName]"
        break
      }
    }
  }
  default {
    puts "unknown case $::env(FLOW_CASE)"
    exit 1
  }
}

write_db $::env(FLOW_OUT)
