# ============================================================================
# write_netlist.tcl : netlist of a stage database
# ============================================================================

read_db $::env(FLOW_DATABASE)
write_verilog $::env(FLOW_NETLIST)
