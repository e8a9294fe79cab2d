# Partition pins

source $::env(COMMON_DIR)/pin_helpers.tcl

# Order the pins west to east in the R0 view
# The frame slice leaves under the logic column, the test and clock pins sit
# in the middle, and the segment and row buses enter under the macros, towards
# the top level's warp engine and ingest.
set order {
  slice_data* slice_miss* slice_valid
  bist_fail* bist_clear bist_pattern* bist_addr* bist_ren bist_wen bist_men bist_en
  scan_in* scan_out* scan_en test_mode
  clk rst_n part_id*
  seg_valid seg_x* seg_y* seg_dx* seg_dy*
  row_valid row_kind* row_commit row_data*
}
set names {}
foreach pattern $order {
  foreach name [ports_matching $pattern] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}

# Check that the order names every port
set missing {}
foreach name [ports_matching *] {
  if {$name ni $names} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 902 "Pins without a place: $missing"
}

# Spread them along the whole south edge
spread_ports south Metal4 $names 10.0
