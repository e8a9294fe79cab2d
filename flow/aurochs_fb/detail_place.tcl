# Top placement finish

source $::env(LAYER_PARASITICS_FILE)
source $::env(COMMON_DIR)/fanout_tree.tcl
source $::env(TOP_DIR)/fanout_nets.tcl

# Build the reset and scan enable trees by location
# Buffered by the resizer, the reset ran through more than 30 buffers across
# the strip before it reached the east partitions' rst_n pins.
estimate_parasitics -placement
foreach {name net} [top_tree_nets] {
  rebuild_net_tree $name $net 8 sg13g2_buf_4 400
}
detailed_placement

# Buffer the long wires to the partitions and repair setup
# The flow repairs timing only once the clock tree is built, but the wires
# between the partitions' pins and the strip run up to 2 mm and need
# repeaters at placement already.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
