# Parasitics of a level at one corner

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# A routed level is read from its DEF and LEFs, as sign-off reads it; a placed
# one from its database
if {[info exists ::env(DEF_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(ODB_FILE)
}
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
  # The rules file holds a single model (index 0). Each corner takes it with
  # the capacitance scaled by C_SCALE, written as the SPEF's capacitance
  # unit, which is how sign-off's parasitics carry their corners.
  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set scale $::env(C_SCALE)
  write_spef $spef_file.nominal
  set in [open $spef_file.nominal]
  set out [open $spef_file w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $spef_file.nominal
  if {!$scaled} {
    error "no line *C_UNIT 1 PF in the extracted parasitics, so the corner's scale was not set"
  }
} else {
  error "PARASITICS must be estimate or extracted, not $kind"
}

# Check that something was written
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  error "no parasitics written to $spef_file"
}
puts "Wrote $spef_file ($kind, corner $::env(CORNER))"
