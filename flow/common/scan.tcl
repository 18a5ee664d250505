# ============================================================================
# scan.tcl : scan flip-flop swap, chain stitching, enable tree
# ============================================================================

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# DFFHQNxN and SDFHxN share drive, flavour and the inverted output, so the
# swap keeps the netlist's polarity. SDFH takes SI when SE is high.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The twin has two more pins, which the database cannot swap in place, so a
# new instance takes over the nets and then the name of the old one.
proc swap_scan_flops {block enable_port} {
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin $name.scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Follows a clock pin back through clock gates, buffers and inverters to the
# port that drives it.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_flops {block clock_port} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Orders flip-flops in bands of the given height, running north to south (or
# back), and across each band east and west in turn, so that the last band
# runs towards the given side.
proc snake_order {insts band direction finish} {
  set bands [dict create]
  foreach inst $insts {
    dict lappend bands [expr {[inst_y $inst] / $band}] $inst
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set east [expr {($finish eq "east") == ([llength $keys] % 2 == 1)}]
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Splits the flip-flops into stripes of equal count from west to east, one a
# chain. Each chain runs along the west half of its stripe away from the edge
# that holds the scan pins, north or south, and back along the east half, so
# that it starts and ends at that edge, and ends at the west of its stripe.
proc chain_orders {flops count band edge} {
  set away [dict get {north south south north} $edge]
  set flops [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set total [llength $flops]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [snake_order [lrange $stripe 0 [expr {$half - 1}]] $band $away east]
    lappend order {*}[snake_order [lrange $stripe $half end] $band $edge west]
    lappend orders $order
  }
  return $orders
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A synchronizer's first stage must only drive its second stage, in shift as
# in function, so each second stage is taken out of the order and put right
# behind its first stage. No chain can then end on a first stage.
proc second_stage {block inst} {
  set name [$inst getName]
  if {![string match *stage1* $name]} {
    return NULL
  }
  return [$block findInst [string map {stage1 stage2} $name]]
}

proc pair_synchronizers {block orders} {
  set seconds [dict create]
  foreach order $orders {
    foreach inst $order {
      set second [second_stage $block $inst]
      if {$second ne "NULL"} {
        dict set seconds [$second getName] $second
      }
    }
  }
  set paired {}
  foreach order $orders {
    set chain {}
    foreach inst $order {
      if {[dict exists $seconds [$inst getName]]} {
        continue
      }
      lappend chain $inst
      set second [second_stage $block $inst]
      if {$second ne "NULL"} {
        lappend chain $second
      }
    }
    lappend paired $chain
  }
  return $paired
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName].scan_q]
    $output connect $net
  }
  return $net
}

# The RTL drives every scan output low. The tie, or the input of the port
# buffer behind it, is moved onto the last flip-flop of the chain.
proc drive_port {block port_name net} {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
  }
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $port disconnect
    $port connect $net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

proc stitch_chain {block chain scan_in scan_out} {
  set previous [port_net $block $scan_in]
  foreach inst $chain {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $block $inst]
  }
  drive_port $block $scan_out $previous
}

# One line a chain: name, scan input, scan output, clock, flip-flops.
proc write_chains {file chains} {
  set handle [open $file w]
  foreach chain $chains {
    puts $handle [format "%-16s %-14s %-14s %-10s %6d" {*}$chain]
  }
  close $handle
}

proc read_chains {file} {
  set handle [open $file]
  set chains [lmap line [split [string trim [read $handle]] \n] { regexp -all -inline {\S+} $line }]
  close $handle
  return $chains
}

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------
# Cuts the sinks across the longer side into groups that each fit one
# buffer, places a buffer at each group's centre, and repeats on the buffers.
proc sink_groups {sinks fanout} {
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex [$sink getAvgXY] 1 }]
  set ys [lmap sink $sinks { lindex [$sink getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [sink_groups [lrange $sorted $half end] $fanout]]
}

# The leaves take the given buffer and fanout. Where a branch buffer is
# given, the levels above take it with their own fanout, and one more buffer
# beside the port drives the top level. A strong cell with few loads keeps
# the edge sharp on the upper levels, whose nets span half the block, and
# the top's driver then sees a single load at its pin.
proc buffer_tree {block net_name buffer fanout {branch_buffer ""} {branch_fanout 0}} {
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $buffer]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set level 0
  set added 0
  while {[llength $sinks] > $fanout} {
    set inputs {}
    set index 0
    foreach group [sink_groups $sinks $fanout] {
      # A buffer and its net never share a name, which Verilog forbids.
      set inst [odb::dbInst_create $block $master ${net_name}_buffer_${level}_$index]
      set branch [odb::dbNet_create $block ${net_name}_tree_${level}_$index]
      [$inst findITerm Y] connect $branch
      set x 0
      set y 0
      foreach sink $group {
        $sink disconnect
        $sink connect $branch
        set x [expr {$x + [lindex [$sink getAvgXY] 1]}]
        set y [expr {$y + [lindex [$sink getAvgXY] 2]}]
      }
      $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      lappend inputs [$inst findITerm A]
      incr index
      incr added
    }
    set sinks $inputs
    incr level
    if {$branch_buffer ne ""} {
      set master [[ord::get_db] findMaster $branch_buffer]
      set fanout $branch_fanout
    }
  }

  # Root beside the port
  set ports [$net getBTerms]
  if {$branch_buffer eq "" || [llength $ports] == 0 || [llength $sinks] < 2} {
    return $added
  }
  set inst [odb::dbInst_create $block $master ${net_name}_buffer_${level}_0]
  set branch [odb::dbNet_create $block ${net_name}_tree_${level}_0]
  [$inst findITerm Y] connect $branch
  foreach sink $sinks {
    $sink disconnect
    $sink connect $branch
  }
  [$inst findITerm A] connect $net
  lassign [[lindex $ports 0] getFirstPinLocation] found x y
  set die [$block getDieArea]
  set x [expr {min(max($x, [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$die yMin]), [$die yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {$added + 1}]
}
