# Aurochs-FB top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 40000                      # ceiling: twice the top level's own estimate of 20,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% static drop; each partition has 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0                 # crossings between tck and clk are bounded by one clk period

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

# tck: 25 MHz, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Formatter: ingest and frame bus
[[timing.port]]
name = ["in_*", "frame_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]

# Step strobe
[[timing.port]]
name = "stage_step"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 4.3]

# Test port and scan ports: half the period of their clock
[[timing.port]]
name = ["tap_*", "scan_in*", "scan_out*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, normalized to 64 lanes: 1,536 cycles a frame, at most 1% more
[[goal]]
figure = "frame_cycles_at_64_lanes"
value = "bench_frame_cycles * bench_lanes / 64"
max = 1551

[[goal]]
figure = "bench_segment_latency"
max = 10

[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Outline fixed at RTL freeze: 63% utilization of the synthesized cells and
# macros in each partition and 62% in the top's share give a die of
# 3.238 x 2.159 mm (6.991 mm2); the bounds allow half a percent for the grid
[[goal]]
figure = "die_area_um2"
min = 6956000
max = 7026000
