# ============================================================================
# write_netlist.tcl : logical netlist of a placed or routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database $::env(FLOW_DATABASE)
set netlist  $::env(FLOW_NETLIST_OUT)
if {![file exists $database]} {
  puts "FAIL netlist: no database $database"
  exit 1
}
read_db $database

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no function and no timing model, so they are
# left out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $netlist
puts "netlist $netlist from $database, [llength $physical_only] physical-only masters left out"
