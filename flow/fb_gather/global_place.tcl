# Partition's first global placement

source $::env(COMMON_DIR)/scan_stitch.tcl

# Order the pins by where their cells landed
# Each bus keeps its bits together, and its place along the south edge follows
# the mean x of the cells that it serves. Buses of the logic column then leave
# the rows under the macro stack to those of the pin bands.
source $::env(COMMON_DIR)/pin_helpers.tcl
spread_ports south Metal4 [order_by_loads [ports_matching *]] 10.0
