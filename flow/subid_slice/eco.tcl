# ============================================================================
# eco.tcl : functional ECO of the routed slice
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BASE)/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Register instances keep their RTL names with a suffix of synthesis
# ($_DFF_P_ and the like), and names carry the netlist's escapes, so the
# index is keyed on the plain name before the suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set plain [string map {\\ ""} [$inst getName]]
    dict set registers [lindex [split $plain \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin drives no net"
  }
  return $net
}

# The flip-flops have QN alone. Synthesis reads some registers from QN and
# others through an inverter on QN, whose output is the register's value.
proc register_inverted {name} {
  return [output_net [register $name] QN]
}

proc value_nets {name} {
  set nets {}
  foreach iterm [[register_inverted $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend nets [output_net $inst Y]
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every net whose pins change loses its wires before the incremental route.
set touched [dict create]
set added   {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A combinational spare of the group is taken where one is left within
# spare_reach of the given instance, and a new cell of the same master
# otherwise, placed at that instance for the legalizer to move to the
# nearest free site. An empty group kind always gives a new cell. The reach keeps x1 gates off long wires: spares across
# the engine put 17 to 23 fF on each gate of the strict stop and cost
# 600 ps of setup. A spare leaves its tie cell and tie net in place, so the
# base placement stays as it is.
set spare_reach [expr {12 * [$block getDbUnitsPerMicron]}]
set taken {}

proc near_spare {group kind beside} {
  lassign [$beside getLocation] x y
  for {set index 0} {[set spare [$::block findInst spare_${group}_$kind$index]] ne "NULL"} {incr index} {
    if {[lsearch -exact $::taken [$spare getName]] >= 0} {
      continue
    }
    lassign [$spare getLocation] spare_x spare_y
    if {abs($spare_x - $x) + abs($spare_y - $y) <= $::spare_reach} {
      return $spare
    }
  }
  return "NULL"
}

proc gate {group kind master name beside} {
  set inst "NULL"
  if {$kind ne ""} {
    set inst [near_spare $group $kind $beside]
  }
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend ::taken [$inst getName]
  } else {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
  }
  connect $inst Y [odb::dbNet_create $::block ${name}_output]
  return $inst
}

proc gate_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# The register's value, from its inverter, or from a new one where
# synthesis reads it from QN alone
proc register_value {group name label} {
  set nets [value_nets $name]
  if {[llength $nets]} {
    return [lindex $nets 0]
  }
  set inverter [gate $group inv INVx1_ASAP7_75t_R $label [register $name]]
  connect $inverter A [register_inverted $name]
  return [gate_output $inverter]
}

# A scan input, or a buffer that feeds scan inputs alone, such as the hold
# buffers on a chain
proc scan_input {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![string match BUF* [$master getName]]} {
    return 0
  }
  set loads 0
  foreach load [[output_net $inst Y] getITerms] {
    if {[$load isInputSignal]} {
      if {![scan_input $load]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# The loads of a register move to the output of a new gate, those of its
# value to the gate's output and those of QN to an inverter of it, or to
# the gate that make_inverse returns. The gate that feeds the register's own
# D pin keeps the old value, and so do the scan inputs. Moving the hold
# buffers between a register and the next scan input put the new gates on
# three of the four chains.
# The register's own next-state gate keeps the old value. Behind D it may
# stand after an inverter or a hold buffer, which alone would leave the
# gate's feedback to the ECO's value and change the register.
proc hold_path {register name} {
  set driver [[[$register findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: register $name has no driven D"
  }
  set path [list [$driver getInst]]
  while {[regexp {^(BUF|INV|HB)} [[[lindex $path end] getMaster] getName]]} {
    set driver [[[[lindex $path end] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend path [$driver getInst]
  }
  return $path
}

proc move_loads {group name label go {make_inverse {}}} {
  set register [register $name]
  set hold [hold_path $register $name]

  set value_loads {}
  foreach net [value_nets $name] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $hold && ![scan_input $iterm]} {
        lappend value_loads $iterm
      }
    }
  }
  set inverted_loads {}
  foreach iterm [[register_inverted $name] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || $inst in $hold || [string match INV* [$master getName]] || [scan_input $iterm]} {
      continue
    }
    lappend inverted_loads $iterm
  }
  if {[llength $value_loads] + [llength $inverted_loads] == 0} {
    error "eco: register $name has no load to move"
  }

  foreach iterm $value_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] [gate_output $go]
  }
  if {[llength $inverted_loads]} {
    if {[llength $make_inverse]} {
      set inverse [{*}$make_inverse]
    } else {
      set inverse [gate $group inv INVx1_ASAP7_75t_R ${label}_inverse $go]
      connect $inverse A [gate_output $go]
    }
    foreach iterm $inverted_loads {
      connect [$iterm getInst] [[$iterm getMTerm] getName] [gate_output $inverse]
    }
  }
}

# ----------------------------------------------------------------------------
# Start of the incremental route
# ----------------------------------------------------------------------------
# The global router follows every edit from here on. Fill comes out so that
# new cells find free sites.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
remove_fillers

# ----------------------------------------------------------------------------
# ECO A: strict interfaces
# ----------------------------------------------------------------------------
# For each slot, stop = strict & (step == digest), which masks the two
# fallback enables where the miss decision reads them and raises bit 0 of
# the reason where the result reads it, so that an unknown subscriber at a
# strict stop leaves with the strict reason.
#
# The miss decision reads the MAC plus VLANs enable only at the digest step
# and the VLANs enable only at the digest and MAC plus VLANs steps, where
# step[1] is low. Each enable is therefore masked by strict alone and by
# strict & step[0], in one gate beside its register, and the loads of QN
# take a second gate of the same inputs, not an inverter after the first.
# The full stop gate and the reason read are off the critical path. Through
# the stop gate and an inverter, the masks missed setup by 80 ps into the
# request merge.
set engines [lsort -unique [lmap name [dict keys $registers] {
  expr {[regexp {^g_engine\[([0-9]+)\]\.u_engine\.slot_step\[} $name -> engine] ? $engine : [continue]}
}]]
if {[llength $engines] == 0} {
  error "eco: no engine found"
}

foreach engine $engines {
  set group  engine$engine
  set prefix "g_engine\[$engine\].u_engine"
  for {set slot 0} {[dict exists $registers "$prefix.slot_step\[$slot\]\[0\]"]} {incr slot} {
    set slot_prefix "$prefix.g_slot\[$slot\].u_slot"
    set label       eco_a_engine${engine}_slot$slot
    set strict      [register $slot_prefix.strict]
    set step        "$prefix.slot_step\[$slot\]\[0\]"

    set step_value [register_value $group $step ${label}_step]

    set stop [gate $group and3 AND3x1_ASAP7_75t_R ${label}_stop $strict]
    connect $stop A [register_value $group $slot_prefix.strict ${label}_strict]
    connect $stop B $step_value
    connect $stop C [register_inverted "$prefix.slot_step\[$slot\]\[1\]"]

    # The strict value of synthesis also feeds the register's own load mux,
    # and with three new loads its x1 inverter took 52 ps, so the masks take
    # their own inverter at the register. It is the only new load of the
    # register's QN, which four loads slowed by 16 ps.
    set strict_inverter [gate $group "" INVx3_ASAP7_75t_SL ${label}_strict_value $strict]
    connect $strict_inverter A [register_inverted $slot_prefix.strict]
    set strict_value [gate_output $strict_inverter]

    # MAC plus VLANs: enable & ~strict
    set name $slot_prefix.mac_vlans_enable
    set go [gate $group nor NOR2x1_ASAP7_75t_SL ${label}_mac_vlans_enable_go [register $name]]
    connect $go B $strict_value
    move_loads $group $name ${label}_mac_vlans_enable_go $go [list apply {{group name label strict} {
      set inverse [gate $group "" OR2x2_ASAP7_75t_SL ${label}_mac_vlans_enable_stop [register $name]]
      connect $inverse A [register_inverted $name]
      connect $inverse B $strict
      return $inverse
    }} $group $name $label $strict_value]
    connect $go A [register_inverted $name]

    # VLANs: enable & ~(strict & step[0])
    set name $slot_prefix.vlans_enable
    set go [gate $group aoi21 AOI21x1_ASAP7_75t_SL ${label}_vlans_enable_go [register $name]]
    connect $go A1 $strict_value
    connect $go A2 $step_value
    move_loads $group $name ${label}_vlans_enable_go $go [list apply {{group name label strict step} {
      set inverse [gate $group "" AO21x1_ASAP7_75t_SL ${label}_vlans_enable_stop [register $name]]
      connect $inverse A1 $strict
      connect $inverse A2 $step
      connect $inverse B  [register_inverted $name]
      return $inverse
    }} $group $name $label $strict_value $step_value]
    connect $go B [register_inverted $name]

    set name   "$prefix.slot_reason\[$slot\]\[0\]"
    set value  [register_value $group $name ${label}_reason_value]
    set reason [gate $group ao AO22x1_ASAP7_75t_R ${label}_reason [register $name]]
    move_loads $group $name ${label}_reason $reason
    connect $reason A1 [register_value $group "$prefix.slot_reason\[$slot\]\[1\]" ${label}_reason1]
    connect $reason A2 [gate_output $stop]
    connect $reason B1 $value
    connect $reason B2 $value
  }
}

# ----------------------------------------------------------------------------
# ECO B: generation bit
# ----------------------------------------------------------------------------
# The generation register is the compare channels' spare flip-flop nearest
# the bank's configuration register, which is already a clock leaf and on a
# scan chain. It loads cfg_data[3] on a bank register command whose
# cfg_data[2:0] equals the slice's position, and core reset clears it.
set command_data [register "u_bank.config_data\[3\]"]
lassign [$command_data getLocation] x y
set generation "NULL"
set nearest    0
foreach name [lsort [dict keys $registers spare_channel*_flop*]] {
  set spare [dict get $registers $name]
  lassign [$spare getLocation] spare_x spare_y
  set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  if {$generation eq "NULL" || $distance < $nearest} {
    set generation $spare
    set nearest    $distance
  }
}
if {$generation eq "NULL"} {
  error "eco: no spare flip-flop in a compare channel"
}
lappend taken [$generation getName]
set generation_inverted [output_net $generation QN]

# The x1 flip-flop drove 28 fF of wire to both channels and missed setup by
# 240 ps, so inverters at its side drive the register's value, this one to
# the select and one for each channel to its compares.
set generation_value [gate bank inv INVx2_ASAP7_75t_R eco_b_generation_value $generation]
connect $generation_value A $generation_inverted

# Reset is taken behind the port's buffers, where it still has the port's
# polarity. The repair tree after them mixes inverters.
set reset [[$block findBTerm rst_n] getNet]
while {true} {
  set loads [lmap iterm [$reset getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set reset [output_net [[lindex $loads 0] getInst] Y]
}

# A buffer at the driver takes the long wire, which on the port's buffer
# itself slowed the whole reset tree by 60 ps.
set reset_driver [[$reset getFirstOutput] getInst]
set reset_buffer [gate bank buf BUFx4f_ASAP7_75t_R eco_b_generation_reset $reset_driver]
connect $reset_buffer A $reset
set reset [gate_output $reset_buffer]

# Bank register command for this position. The position registers also
# start the engines' digest paths, and the long wire to the bank on their
# QN cost those paths 40 ps of setup, so a buffer at each register takes it.
set label eco_b_generation
set same {}
foreach bit {0 1 2} {
  set name     "u_bank.config_data\[$bit\]"
  set position "position\[$bit\]"
  set tap [gate bank buf BUFx2_ASAP7_75t_R ${label}_position${bit}_tap [register $position]]
  connect $tap A [register_inverted $position]
  set same_bit [gate bank xnor XNOR2x1_ASAP7_75t_R ${label}_position$bit [register $name]]
  connect $same_bit A [register_inverted $name]
  connect $same_bit B [gate_output $tap]
  lappend same [gate_output $same_bit]
}
set addressed [gate bank and3 AND3x1_ASAP7_75t_R ${label}_addressed $command_data]
foreach pin {A B C} net $same {
  connect $addressed $pin $net
}
set load [gate bank and4 AND4x1_ASAP7_75t_R ${label}_load $command_data]
connect $load A [gate_output $addressed]
connect $load B [register_value bank u_bank.config_valid ${label}_valid]
connect $load C [register_value bank "u_bank.config_command\[0\]" ${label}_command0]
connect $load D [register_inverted "u_bank.config_command\[1\]"]
set keep [gate bank inv INVx1_ASAP7_75t_R ${label}_keep $command_data]
connect $keep A [gate_output $load]

# The select stands by the configuration register with the rest of the
# load logic, and an x2 gate drives the wire to the flip-flop: x1 gates
# there drove 22 fF each and missed setup by 114 ps. The reset gate stands
# by the flip-flop, so that the late reset crosses one long wire, not two.
set select [gate bank ao AO22x2_ASAP7_75t_R ${label}_select $command_data]
connect $select A1 [gate_output $load]
connect $select A2 [register_value bank "u_bank.config_data\[3\]" ${label}_data3]
connect $select B1 [gate_output $keep]
connect $select B2 [gate_output $generation_value]
set next [gate bank and2 AND2x2_ASAP7_75t_R ${label}_next $generation]
connect $next A [gate_output $select]
connect $next B $reset
connect $generation D [gate_output $next]

# Each way's match also needs entry bit 0 equal to the generation. The
# compare word holds a constant 1 against the entry's valid bit (127), so
# the loads of the valid register move to valid & (spare == generation),
# which changes the match alone.
set entry_width 128
set channels [lsort -unique [lmap name [dict keys $registers] {
  expr {[regexp {^u_bank\.u_channel([0-9]+)\.entry\[} $name -> channel] ? $channel : [continue]}
}]]
if {[llength $channels] == 0} {
  error "eco: no compare channel found"
}

# Each channel takes its own inverter of the generation register, at the
# register. One x6 inverter for both channels drove 36 fF and gave the
# compares a slow edge.
foreach channel $channels {
  set group  channel$channel
  set prefix u_bank.u_channel$channel
  set channel_generation [gate bank "" INVx4_ASAP7_75t_SL eco_b_channel${channel}_generation $generation]
  connect $channel_generation A $generation_inverted
  for {set way 0} {[dict exists $registers "$prefix.entry\[[expr {$way * $entry_width}]\]"]} {incr way} {
    set label eco_b_channel${channel}_way$way
    set spare "$prefix.entry\[[expr {$way * $entry_width}]\]"
    set valid "$prefix.entry\[[expr {($way + 1) * $entry_width - 1}]\]"

    # The spare and valid bits stand up to 80 um apart along the SRAM pins.
    # The gates stand by the valid bit, on the late path, and a buffer at
    # the spare bit takes the long wire. On the spare bit's x1 QN the wire
    # gave 190 ps and missed setup by 59 ps, and an x2 compare at the spare
    # bit driving it missed by 25 ps.
    set tap [gate $group "" BUFx3_ASAP7_75t_SL ${label}_spare [register $spare]]
    connect $tap A [register_inverted $spare]
    set differs [gate $group "" XNOR2x2_ASAP7_75t_SL ${label}_differs [register $valid]]
    connect $differs A [gate_output $tap]
    connect $differs B [gate_output $channel_generation]

    set go [gate $group "" NOR2x1_ASAP7_75t_SL ${label}_valid [register $valid]]
    move_loads $group $valid ${label}_valid $go
    connect $go A [register_inverted $valid]
    connect $go B [gate_output $differs]
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every cell of the base is locked around the legalizer, so only the new
# cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the touched nets lose their wires. The global route keeps every
# other net's guides and routes these again.
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M6 \
  -output_drc           $results/eco.drc.rpt \
  -verbose              1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {
  FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set handle [open $results/eco.figures w]
puts $handle "spares_taken   [llength $taken]"
puts $handle "cells_added    [llength $added]"
puts $handle "nets_touched   [dict size $touched]"
puts $handle "nets_rerouted  $unrouted"
close $handle
puts "eco: [llength $taken] spares taken, [llength $added] cells added, [dict size $touched] nets touched"
save_stage $results route
