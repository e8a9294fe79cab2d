# Timing ECO on the routed database

# Read both corners and the routed layout
set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the routed layout as it stands
extract_parasitics -ext_model_file $rules
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "ECO before: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# Repair on extracted wires, then route what changed
# The fillers come out first so that new and resized cells find room, and go
# back once the route is final. The margins cover the sign-off's maximum RC
# at the slow corner and minimum RC at the fast one, which the single set of
# extraction rules here does not give.
remove_fillers
repair_routed_timing -extract_args [list -ext_model_file $rules] \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result
extract_parasitics -ext_model_file $rules
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "ECO after: setup %.3f ns, hold %.3f ns" $setup_after $hold_after]
detailed_route -check_only -output_drc $::env(DRC_OUT)

# Write the patched layout
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $physical $::env(VERILOG_OUT)
write_sdc $::env(SDC_OUT)
