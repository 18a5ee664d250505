# ============================================================================
# func.sdc : slice constraints, functional mode
# ============================================================================

set constraint_folder [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 709 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low, so the clock gates follow their functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_folder margins.sdc]
source [file join $constraint_folder interface.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget 354
source [file join $constraint_folder scan.sdc]
