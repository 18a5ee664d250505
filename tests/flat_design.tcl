# ============================================================================
# flat_design.tcl : both levels linked flat, with their parasitics
# ============================================================================

set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL setup: corner '$corner', slow or fast wanted"
  exit 1
}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name names no file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
set platform   $::env(FLOW_PLATFORM)
set corners    [list $corner]
set block_lefs {}
set block_libs [dict create $corner {}]
source [file join [file dirname [info script]] .. flow common platform.tcl]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The slice's own netlist defines subid_slice, so every copy is timed
# through its cells and not through the slice's timing view.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier subid_top

# The copies are found by name in the top's
# netlist.
set handle [open $::env(FLAT_TOP_NETLIST)]
set matches [regexp -all -inline -line {^\s*subid_slice\s+\\?(\S+)\s*\(} [read $handle]]
close $handle
set slices [lsort -unique [lmap {line name} $matches { set name }]]
if {[llength $slices] != 8} {
  puts "FAIL setup: [llength $slices] copies of subid_slice, 8 wanted"
  exit 1
}

read_sdc $::env(FLAT_SDC)

# Placed databases have no clock tree, and are timed with ideal clocks.
if {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)} {
  set clock_kind ideal
} else {
  set_propagated_clock [all_clocks]
  set clock_kind propagated
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# With the trees built, the port budgets count from the mean clock arrival
# at the registers, which the SDC takes from the extracted tree once this
# flag is set, as the top's final stage does. Read without it, the ports
# counted from the clock's source and a port input missed hold by 385 ps
# (run 21). The port loads count only once the parasitics are read again.
if {$clock_kind eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}
puts "flat design: [llength $slices] slices, $corner corner, $clock_kind clocks"

# Nets with a driver and loads but no parasitics would be timed without
# wire, so any such net fails the run.
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found\s+(\d+)\s+unannotated} $annotation -> missing]} {
  puts "FAIL setup: the annotation report could not be read"
  puts $annotation
  exit 1
}
