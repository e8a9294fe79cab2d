# Top first global placement

source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(TOP_DIR)/fanout_nets.tcl

# Keep the placer's repairs off the reset and scan enable nets
# Their trees are built by location after detailed placement.
foreach {name net} [top_tree_nets] {
  $net setDoNotTouch 1
}
