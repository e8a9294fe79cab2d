# Partition placement finish

source $::env(PARTITION_DIR)/pin_ties.tcl
source $::env(PARTITION_DIR)/pin_registers.tcl
source $::env(COMMON_DIR)/place_repair.tcl
