# ============================================================================
# check_pin_sides.tcl : edge and layer of every signal port
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# Patterns are tried in order, and the first that matches sets the edge.
if {$level eq "subid_slice"} {
  set sides {
    north {tap_* credit_* rst_n slice_id* scan_*}
    south {engine_result_*}
    east  {core_clk}
    inner {lookup_req_* lookup_rsp_* bank_req_* bank_rsp_* cfg_*}
  }
} else {
  set sides {
    north {desc_* core_rst_n scan_en}
    south {result_* punt_*}
    west  {ring_* scan_in* scan_out* core_clk}
  }
}
set layers {north M5 south M5 east M4 west M4 inner M5}

set wrong {}
set counted 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern [$port getName]]} {
        set want $side
      }
    }
  }
  set side unplaced
  set layer ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape yMax] == [$die yMax]} {
        set side north
      } elseif {[$shape yMin] == [$die yMin]} {
        set side south
      } elseif {[$shape xMax] == [$die xMax]} {
        set side east
      } elseif {[$shape xMin] == [$die xMin]} {
        set side west
      }
    }
  }
  # Crossbar pins stand on the north or the south edge over the east half,
  # the slice's inner side.
  if {$want eq "inner" && $side in {north south}} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {[$box xMin] + [$box xMax] > [$die xMax]} {
      set side inner
    }
  }
  incr counted
  if {$want eq "" || $side ne $want || $layer ne [dict get $layers $side]} {
    lappend wrong "[$port getName] on $side $layer, $want wanted"
  }
}
check pin_sides [expr {$counted > 0 && [llength $wrong] == 0}] \
  "$counted ports, [llength $wrong] on a wrong edge or layer [lrange $wrong 0 4]"
finish
