# ============================================================================
# crossings.sdc : top clock-domain crossings and asynchronous resets
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk and ring_clk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every signal between them enters a
# two-stage synchronizer or is held data that a synchronized handshake
# qualifies, so its data delay is bounded to one core_clk period.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset pin is asynchronous and enters a synchronizer in its own domain,
# so the path from the pin is bounded to one core_clk period.
set_max_delay 709 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
