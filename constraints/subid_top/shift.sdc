# ============================================================================
# shift.sdc : top constraints, scan shift mode
# ============================================================================

set constraint_folder [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high, so every flip-flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraint_folder margins.sdc]
source [file join $constraint_folder interface.sdc]
source [file join $constraint_folder crossings.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget 3000
source [file join $constraint_folder scan.sdc]
