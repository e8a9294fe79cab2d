# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# Read slow-corner libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Bar the platform's cells and the scan flops
# Scan flops are swapped in after the floorplan, so the netlist must hold
# plain flops only.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL under its own name
# The sign-off RTL check pairs registers by name, and equivalence is proved
# register by register, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, package first
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design

# Keep the instantiated clock gates, also those held open
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $clock_gates] instantiated clock gates"
set_dont_touch $clock_gates

# Read the constraints, which may source the sign-off helper
read_sdc -read_dir $::env(SYNTH_SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Write netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv
