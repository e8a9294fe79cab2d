# Layout tool steps of the status clear ECO

# Extract the routed layout for timing
# Without -for_timing the tool leaves the clock nets on their estimates, and
# the release's own routed top read 0.68 ns less hold at the warp SRAMs' data
# inputs than its sign-off.
proc eco_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair timing and limits on the routed layout, route and extract again
# The cells and nets that the change left alone carry dont_touch while this
# runs, so only the change's own logic is repaired. The fill share puts
# sign-off's wire load on the paths near the target, as in the levels' own
# timing ECO.
proc eco_repair_routed {rules setup_margin hold_margin fill_share} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers -fill_share $fill_share
}
