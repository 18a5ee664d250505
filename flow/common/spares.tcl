# ============================================================================
# spares.tcl : ECO spare cells beside engines and compare channels
# ============================================================================

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Names carry the netlist's escapes, as in g_engine\[0\], so patterns are
# matched against the name without them.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc insts_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc group_indices {block pattern} {
  set indices [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst] -> index]} {
      dict set indices $index 1
    }
  }
  return [lsort -integer [dict keys $indices]]
}

# ----------------------------------------------------------------------------
# Spread points
# ----------------------------------------------------------------------------
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts the instances along the longer side of their spread into groups of
# equal count and returns the centre of each group.
proc spread_points {insts count} {
  set centres [lmap inst $insts { inst_centre $inst }]
  set xs [lmap centre $centres { lindex $centre 0 }]
  set ys [lmap centre $centres { lindex $centre 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $centres]
  set total  [llength $sorted]
  set points {}
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $sorted [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
    set x 0
    set y 0
    foreach centre $members {
      incr x [lindex $centre 0]
      incr y [lindex $centre 1]
    }
    lappend points [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return $points
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation \
    [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Each spare gets its own tie cell at its side, so that no tie net crosses
# the engine and an ECO that takes one spare frees its tie with it.
proc tie_low {block name point} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  place_at $tie $point
  return $net
}

# Combinational spares have every input tied low and carry dont_touch, so
# that repairs neither remove nor resize them.
proc add_logic_spare {block name master point} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set low [tie_low $block $name $point]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  place_at $inst $point
  $inst setDoNotTouch 1
  return $inst
}

# Spare flip-flops take the clock port straight, so the tree builder makes
# them leaves, and the scan enable, so the stitching puts them on a chain.
# They carry no dont_touch, since the tree builder stops on a flip-flop
# that has it.
proc add_flop_spare {block name point clock enable} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
  [$inst findITerm D] connect [tie_low $block $name $point]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect $enable
  place_at $inst $point
  return $inst
}

# Adds one group's spares: flip-flops spread over the given registers and
# logic spread over the given area, named spare_<group>_<kind><index>.
proc add_spare_group {block group registers area flops logic clock enable} {
  set added 0
  set index 0
  foreach point [spread_points $registers $flops] {
    add_flop_spare $block spare_${group}_flop$index $point $clock $enable
    incr index
    incr added
  }

  set kinds {}
  foreach {kind master count} $logic {
    for {set index 0} {$index < $count} {incr index} {
      lappend kinds [list $kind$index $master]
    }
  }
  foreach spare $kinds point [spread_points $area [llength $kinds]] {
    lassign $spare label master
    add_logic_spare $block spare_${group}_$label $master $point
    incr added
  }
  return $added
}

# ----------------------------------------------------------------------------
# Engines and compare channels
# ----------------------------------------------------------------------------
# An engine's flip-flops stand by its slot state, next-template step and
# strict-bit registers, and a channel's by its read registers. ECO A changes
# an engine's next-template decision, and ECO B adds a generation-bit
# compare in a channel, hence the XNOR gates there.
proc place_spares {block clock_port enable_port} {
  set clock  [[$block findBTerm $clock_port] getNet]
  set enable [port_net $block $enable_port]
  set added  0

  set engines [group_indices $block {^g_engine\[([0-9]+)\]\.u_engine\.}]
  if {[llength $engines] == 0} {
    error "spares: no engine found"
  }
  foreach engine $engines {
    set prefix "^g_engine\\\[$engine\\\]\\.u_engine\\."
    set registers [insts_matching $block "${prefix}(slot_step|slot_state|g_slot\\\[\[0-9\]+\\\]\\.u_slot\\.strict)"]
    set area [insts_matching $block $prefix]
    if {[llength $registers] == 0} {
      error "spares: engine $engine has no slot registers"
    }
    incr added [add_spare_group $block engine$engine $registers $area 4 {
      nand NAND2x1_ASAP7_75t_R 2
      nor  NOR2x1_ASAP7_75t_R  2
      inv  INVx1_ASAP7_75t_R   2
      ao   AO22x1_ASAP7_75t_R  2
      xnor XNOR2x1_ASAP7_75t_R 1
    } $clock $enable]
  }

  set channels [group_indices $block {^u_bank\.u_channel([0-9]+)\.entry}]
  if {[llength $channels] != 2} {
    error "spares: found [llength $channels] compare channels, not 2"
  }
  foreach channel $channels {
    set prefix "^u_bank\\.u_channel$channel\\."
    incr added [add_spare_group $block channel$channel \
      [insts_matching $block ${prefix}entry] [insts_matching $block $prefix] 2 {
      xnor XNOR2x1_ASAP7_75t_R 2
      nand NAND2x1_ASAP7_75t_R 1
      nor  NOR2x1_ASAP7_75t_R  1
      inv  INVx1_ASAP7_75t_R   1
      ao   AO22x1_ASAP7_75t_R  1
    } $clock $enable]
  }
  return $added
}
