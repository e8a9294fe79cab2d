# Partition power grid

# Join every supply pin, the macros' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 straps are the partition's supply pins, which the top joins
# from TopMetal2. Their pitch leaves TopMetal1 tracks free for the top's
# wires that cross the partition.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 100.32 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Reach the turned macros
# Their Metal4 supply pins run east to west once turned, so the TopMetal1
# straps cross them and drop onto them through via stacks.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -halo {4 4 4 4} -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
