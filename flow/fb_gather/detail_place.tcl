# Partition placement finish

set ::port_buffers {}
source $::env(PARTITION_DIR)/port_buffers.tcl

source $::env(PARTITION_DIR)/pin_ties.tcl

# Connect the supplies of the new tie cells
global_connect

source $::env(PARTITION_DIR)/pin_registers.tcl
source $::env(COMMON_DIR)/place_repair.tcl
