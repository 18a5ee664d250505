# ============================================================================
# lanes.tcl : crossbar halves of the slice pins, shared by slice and top
# ============================================================================

# The top's crossbars stand as two halves, the north one in the north band
# and the south one in the south band. Request data bits below 40 and
# response data bits below 21 belong to the north half, the rest to the
# south half. Control copies name their half in their index, 0 for north.
set request_split  40
set response_split 21

proc port_lane {name} {
  global request_split response_split
  if {[regexp {^(lookup_req|bank_req)_data\[([0-9]+)\]$} $name -> bus bit]} {
    return [expr {$bit < $request_split ? 0 : 1}]
  }
  if {[regexp {^(lookup_rsp|bank_rsp)_data\[([0-9]+)\]$} $name -> bus bit]} {
    return [expr {$bit < $response_split ? 0 : 1}]
  }
  if {[regexp {^(lookup_req|lookup_rsp|bank_req|bank_rsp)_[a-z]+\[([01])\]$} $name -> bus half]} {
    return $half
  }
  if {[regexp {_south(\[[0-9]+\])?$} $name]} {
    return 1
  }
  return 0
}
