# Parasitics of a level at one corner

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set spef_file $::env(SPEF_FILE)
file mkdir [file dirname $spef_file]
file delete -force $spef_file

# Estimate from the placement, for layouts that are not routed yet
set kind [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$kind eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef_file
} elseif {$kind eq "extracted"} {
  # Extract the routed metal
  # The platform's rules file holds a single model (index 0), so the slow
  # and the fast corner get the same RC, and only the libraries differ.
  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_file
} else {
  error "PARASITICS must be estimate or extracted, not $kind"
}

# Check that something was written
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  error "no parasitics written to $spef_file"
}
puts "Wrote $spef_file ($kind, corner $::env(CORNER))"
