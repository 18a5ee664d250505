# ============================================================================
# lanes.tcl : bit lanes of the crossbars, shared by slice and top
# ============================================================================

# The top's crossbars are placed as four lanes of bits, in the north band
# and in the three channels between the rows, from north to south. The
# centre channel's lane also holds the control.
set lane_shares {0.25 0.25 0.25 0.25}
set centre_lane 2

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
  global centre_lane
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
  return $centre_lane
}
