# Aurochs-FB partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 48000                      # ceiling: twice the partition's estimate of 24,000

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% static drop; the top has 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk: 125 MHz, and 50 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Outline fixed at RTL freeze: 63% utilization of the synthesized cells and
# macros give 1.609 x 0.938 mm (1.509 mm2); the bounds allow half a percent
# for the grid
[[goal]]
figure = "die_area_um2"
min = 1502000
max = 1517000
