# After the clock tree

source $::env(COMMON_DIR)/sram_clock.tcl

# Move the SRAM clock pins onto their early trunk
build_sram_clock clk $::env(SRAM_CLOCK_EARLY)

# Read the constraints again behind the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -clock clk

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
