# Timing repair after detailed placement

# Build the trees of the high-fanout input ports by location
# The reset and the scan enable reach every flop; the resizer buffers them as
# chains that wander across the block, far slower than a tree.
source $::env(COMMON_DIR)/fanout_tree.tcl
estimate_parasitics -placement
rebuild_port_trees $::env(FANOUT_TREE_PORTS) 8 sg13g2_buf_8
detailed_placement

# Repair setup on the legal placement, then legalize the new buffers
# The flow repairs timing only once the clock tree is built. Long buses between
# the logic column and the pin bands need buffers at placement already, and
# buffers put in before legalization are moved too far by it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
