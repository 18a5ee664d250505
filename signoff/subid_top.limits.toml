# Yuhina-SUBID top: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 70000                        # twice the planned 35,000 instances of the top's own

[limits]
ir_drop_pct = 1.5                    # half of the 3% a rail; each slice takes the other half

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock: 1.41 GHz at SS 0.63 V 100 C, 5% OCV, hold also at FF
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Register ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Descriptor interface, north edge: 65% of the period outside
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.461]
output_ns = [0.0, 0.461]

# Result interface, south edge
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Punt interface, south edge
[[timing.port]]
name = ["punt_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# Register ring, west edge, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# One descriptor a cycle with every chain at four lookups
[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 1000

# Outline at RTL freeze, 328.21 x 783.54 um (257,167 um2): two slice columns,
# a 12 um spine and 12 um channels; the width is fixed by them, and the
# bound leaves the two bands up to 60 um more height for the crossbars
[[goal]]
figure = "die_area_um2"
max = 277000
