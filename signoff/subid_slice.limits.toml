# Yuhina-SUBID slice: the specification's limits for one hardened slice.
kind = "block"
kit = "asap7"
cells = 76000                        # twice the planned 38,000 instances a slice

[limits]
ir_drop_pct = 1.5                    # half of the 3% a rail; the top takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5       # each SRAM, for the static drop

# Core clock: 1.41 GHz at SS 0.63 V 100 C, 5% OCV, hold also at FF
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: 157.68 x 170.10 um, cells and SRAMs at 56% of the core
[[goal]]
figure = "die_area_um2"
max = 26822
