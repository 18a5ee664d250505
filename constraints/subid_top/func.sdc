# ============================================================================
# func.sdc : top constraints, functional mode
# ============================================================================

set constraint_folder [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 709  [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low, so the clock gates follow their functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_folder margins.sdc]
source [file join $constraint_folder interface.sdc]
source [file join $constraint_folder crossings.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget 71
source [file join $constraint_folder scan.sdc]
