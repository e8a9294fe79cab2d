# After the clock tree

source $::env(COMMON_DIR)/sram_clock.tcl

# Take the routing layers from the design for the global routes below
# The flow gives the clock tree stage no routing layers.
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(FASTROUTE_TCL)

# Move the SRAM clock pins onto their early trunk
build_sram_clock clk $::env(SRAM_CLOCK_EARLY) slow
report_sram_clock "SRAM clock on global route estimates (ns)" {slow fast}

# Read the constraints again behind the built tree, on placement estimates
# Port delays then count from the registers' mean clock arrival as these
# estimates give it.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)
report_clock_latency -clock clk

# Repair setup on the built tree
# Hold waits for the global route stage. On placement estimates the trunk's
# long net is slow, so the SRAM clock looks late at the fast corner and every
# SRAM data input gets padded; estimates from a global route here give the
# top's register tree more skew than the routed one, and hundreds of scan
# paths get padded.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
