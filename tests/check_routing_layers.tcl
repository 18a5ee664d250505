# ============================================================================
# check_routing_layers.tcl : highest layer of signal and clock wires
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set top_name  [dict get {subid_slice M6 subid_top M7} $level]
set top_level [[$tech findLayer $top_name] getRoutingLevel]

check router_setting [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "the database routes up to level [$block getMaxRoutingLayer], $top_name is level $top_level"

# Wires and vias of signal and clock nets, and the ports' own shapes. A
# database without wires has nothing to judge, so it fails.
set wired 0
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set highest 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {[$decoder getLayer] ne "NULL"} {
      set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  if {$highest > $top_level} {
    lappend high [$net getName]
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$port getName]
      }
    }
  }
}
check routed [expr {$wired > 0}] "$wired signal and clock nets with wires"
check wires_below_top [expr {$wired > 0 && [llength $high] == 0}] \
  "[llength $high] nets or ports above $top_name [lrange $high 0 4]"
finish
