# ============================================================================
# flat_timing.tcl : setup at SS or hold at FF across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

# One corner a session: setup at the slow corner, hold at the fast one.
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

report_checks -path_delay $side -group_path_count 20 -format end > $out.endpoints.rpt
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out.paths.rpt

set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set count [sta::endpoint_violation_count $side]

set handle [open $out w]
puts $handle [format "%-26s %12s" corner $corner]
puts $handle [format "%-26s %12s" clocks $clock_kind]
puts $handle [format "%-26s %12.2f" ${check}_wns_ps $worst]
puts $handle [format "%-26s %12.2f" ${check}_tns_ps $total]
puts $handle [format "%-26s %12d" ${check}_violations $count]
puts $handle [format "%-26s %12d" unannotated_drivers $missing]
close $handle

if {$missing > 0} {
  puts "FAIL parasitics: $missing drivers without parasitics"
}
if {$worst < 0} {
  puts [format "FAIL %s: worst slack %.2f ps, %d endpoints" $check $worst $count]
} else {
  puts [format "PASS %s: worst slack %.2f ps" $check $worst]
}
if {$missing > 0 || $worst < 0} {
  exit 1
}
