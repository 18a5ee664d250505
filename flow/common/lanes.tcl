# ============================================================================
# lanes.tcl : bit lanes of the crossbars, shared by slice and top
# ============================================================================

# The top's crossbars are placed as three lanes of bits, in the channel
# above the middle rows, the centre channel and the channel below them, and
# each slice orders its crossbar pins by the same lanes from north to south.
set lane_shares {0.34 0.33 0.33}

proc lane_of_bit {bit width} {
  global lane_shares
  set edge 0.0
  set lane 0
  foreach share $lane_shares {
    set edge [expr {$edge + $share * $width}]
    if {$bit < round($edge)} {
      return $lane
    }
    incr lane
  }
  return [expr {$lane - 1}]
}

# Lane of a crossbar port bit of the slice, or of the request and response
# data bits and the table write bits inside the crossbars. The table write
# register holds the location in its low bits and the entry above them.
# Control, such as valid bits, banks, slices and credits, goes to the centre.
proc port_lane {name} {
  foreach {pattern width offset} {
    {^(lookup_req|bank_req)_data\[([0-9]+)\]$} 95 0
    {^(lookup_rsp|bank_rsp)_data\[([0-9]+)\]$} 41 0
    {^cfg_(location)\[([0-9]+)\]$} 139 0
    {^cfg_(entry)\[([0-9]+)\]$} 139 11
  } {
    if {[regexp $pattern $name -> bus bit]} {
      return [lane_of_bit [expr {$bit + $offset}] $width]
    }
  }
  return 1
}
