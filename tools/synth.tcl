# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl LEVEL [BLOCK_LIB], from the project's root. LEVEL
# names designs/LEVEL.json, whose top may differ (an ECO revision).

set level     [lindex $argv 0]
set block_lib [lindex $argv 1]
set out       build/synth/$level
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# SS at 0.63 V and 100 C. The first file sets the units (ps, fF), and the
# macro's Liberty, in ns and pF, comes last.
if {[info exists ::env(FLOW_HOME)]} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
if {$block_lib ne ""} {
  read_liberty $block_lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Only flip-flops with a scan twin (DFFHQN to SDFH, swapped in the layout),
# no latches, and none of the weak cells that the platform bars for routing.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set handle [open designs/$level.json]
set design [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
set files [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $listed] { set name }]

# The top takes each slice as a black box, timed by the slice's view once the
# slice layout has written it.
if {$top eq "subid_top"} {
  read_rtl -top $top -blackbox subid_slice $files
} else {
  read_rtl -top $top $files
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count 4

# Registers pair by name with the RTL and hold the RTL's polarity, so that
# equivalence and the netlist-to-RTL match need no register map.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The digest's CRC is written bit by bit, and is rebuilt as a balanced XOR
# tree a third as deep.
set_design_rules -rebuild parities

# Modules are kept only to count cells by module. Logic is still optimised
# across them, and the netlist is written flat.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/$top/func.sdc

# Port budgets count from the registers' mean clock arrival, so the depth of
# the clock tree is not charged to the paths at the ports.
set_clock_latency 0 [all_clocks]

# Cells are timed 10% late, 5% beyond the constraints' derate, to leave room
# for what placement and wiring add beyond the estimate.
set_timing_derate -late 1.10 -cell_delay

# Clock gates are the kit's cell, instantiated in the RTL.
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist -flat -paths $out/synth.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_design_area            > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20  > $out/timing.rpt
report_wns                    > $out/wns.rpt
report_tns                    > $out/tns.rpt

# Threshold flavours and area of the standard cells, macros and black boxes
# aside
set flavour_count [dict create R 0 L 0 SL 0]
set standard_cells 0
set standard_area  0.0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> suffix]} {
    dict incr flavour_count $suffix
    incr standard_cells
    set standard_area [expr {$standard_area + [get_property $cell area]}]
  }
}
set handle [open $out/threshold.rpt w]
dict for {suffix count} $flavour_count {
  puts $handle [format "%-4s %8d  %5.1f%%" $suffix $count [expr {100.0 * $count / max(1, $standard_cells)}]]
}
puts $handle [format "%-4s %8d  %.1f um2" all $standard_cells $standard_area]
close $handle

# Cells by unit, from the instance names of the flat netlist
set handle [open $out/synth.v]
set netlist [read $handle]
close $handle
set unit_count [dict create]
foreach {line cell name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} $netlist] {
  if {![regexp {^((?:[^.]*\.)*?u_[^.]*)\.} $name -> unit]} {
    set unit "($level)"
  }
  dict incr unit_count $unit
}
set handle [open $out/units.rpt w]
foreach unit [lsort [dict keys $unit_count]] {
  puts $handle [format "%-40s %8d" $unit [dict get $unit_count $unit]]
}
close $handle
