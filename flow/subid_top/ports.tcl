# ============================================================================
# ports.tcl : a buffer at each port of the top that meets logic
# ============================================================================

# A port that switches must meet a buffer or an inverter, never logic. Each
# other signal port gets a buffer beside its pin: an input's buffer drives
# all the port's loads, and an output's buffer drives the port alone. The
# net between port and buffer is kept from the repairs, which would else
# take the buffer out again. Returns the number of ports buffered.
proc buffer_bare_ports {block master skip} {
  set core  [$block getCoreArea]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $skip} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {![$cell isBlock] && ![string match BUF* [$cell getName]] && ![string match INV* [$cell getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$port getName] _ base
    set inst  [odb::dbInst_create $block $master ${base}_port_buffer]
    set inner [odb::dbNet_create $block ${base}_port_net]
    if {[$port getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
      $net setDoNotTouch 1
    } else {
      $port connect $inner
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
      $inner setDoNotTouch 1
    }
    lassign [$port getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}

