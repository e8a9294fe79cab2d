# SRAM path slack

# Settings from the environment
set level $::env(SRAM_LEVEL)
set sdc_file $::env(SDC_FILE)
set report_file $::env(REPORT_FILE)
set estimate [expr {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) eq "1"}]
set required 0.30

# Stop on what keeps the check from running
proc give_up {text} {
  puts [format "%-5s %-12s %s" FAIL sram-slack $text]
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    give_up "cannot read '$path'"
  }
}

# Expect four macros at either level
if {$level ni {fb_gather aurochs_fb}} {
  give_up "SRAM_LEVEL must be fb_gather or aurochs_fb, not '$level'"
}
set sram_count 4

# Read the slow corner's views and the layout
foreach lib $::env(LIB_FILES) {
  need_file $lib
  read_liberty $lib
}
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  set layout $::env(ODB_FILE)
  need_file $layout
  read_db $layout
} else {
  set layout $::env(DEF_FILE)
  foreach lef $::env(LEF_FILES) {
    need_file $lef
    read_lef $lef
  }
  need_file $layout
  read_def $layout
}
need_file $sdc_file
puts "Timing the SRAM paths of $level in $layout with $sdc_file"

# Annotate the wires, then constrain
# The SDC comes after the parasitics because its port budgets time the clock
# tree when one is built. The routed layout has its tree, so clocks are
# propagated and the early SRAM clock counts.
if {$estimate} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  read_sdc $sdc_file
  set parasitics "placement estimate with ideal clocks, not a routed figure"
} else {
  set spef_file $::env(SPEF_FILE)
  need_file $spef_file
  if {[catch {read_spef $spef_file} message]} {
    give_up "cannot read $spef_file: $message"
  }
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "no count of unannotated drivers in: $annotation"
  }
  # Tie cells drive constants, which carry no timing; every other driver
  # must be annotated.
  with_output_to_variable listed {report_parasitic_annotation -report_unannotated}
  set ties 0
  foreach line [split $listed \n] {
    if {[regexp {^\s*(\S+)/(L_LO|L_HI)\s*$} $line -> instance]} {
      set cell [get_cells -quiet $instance]
      if {$cell ne "" && [string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
      }
    }
  }
  if {$unannotated - $ties + $partial > 0} {
    give_up "$spef_file leaves [expr {$unannotated - $ties}] drivers unannotated and $partial in part, so it is not this layout's"
  }
  if {$ties > 0} {
    puts "NOTE  sram-slack   $ties tie cell outputs without parasitics are constants and not timed"
  }
  set clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set parasitics "parasitics from [file tail $spef_file]"
}

# Find the macros
set sram_names [lsort [lmap inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*" *] {get_full_name $inst}]]
if {[llength $sram_names] != $sram_count} {
  give_up "[llength $sram_names] SRAMs found, expected $sram_count"
}

# Return the worst setup path end among some path ends
proc worst_end {ends} {
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Time every path into and out of each macro
set report [open $report_file w]
puts $report "SRAM paths of $level, $parasitics"
close $report
set missed 0
set worst_text ""
set worst_slack ""
set width [tcl::mathfunc::max {*}[lmap name [concat instance $sram_names] {string length $name}]]
puts [format "%-*s %-33s %9s %-16s %9s %-16s %s" $width instance master into pin "out of" pin verdict]
foreach name $sram_names {
  set inst [get_cells $name]
  set into [find_timing_paths -path_delay max -to $inst -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set out_of [find_timing_paths -path_delay max -from $inst -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $into] == 0 || [llength $out_of] == 0} {
    puts [format "%-*s %-33s %d paths in, %d out FAIL" $width $name [get_property $inst ref_name] \
      [llength $into] [llength $out_of]]
    incr missed
    continue
  }
  set worst_in [worst_end $into]
  set worst_out [worst_end $out_of]
  set slack_in [get_property $worst_in slack]
  set slack_out [get_property $worst_out slack]
  set verdict [expr {min($slack_in, $slack_out) >= $required ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr missed
  }
  puts [format "%-*s %-33s %9.3f %-16s %9.3f %-16s %s" $width $name [get_property $inst ref_name] \
    $slack_in [lindex [split [get_full_name [get_property $worst_in endpoint]] /] end] \
    $slack_out [lindex [split [get_full_name [get_property $worst_out startpoint]] /] end] $verdict]
  foreach {slack pin} [list $slack_in [get_full_name [get_property $worst_in endpoint]] \
                            $slack_out [get_full_name [get_property $worst_out startpoint]]] {
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_text [format "%.3f ns at %s" $slack $pin]
    }
  }

  # Keep both worst paths, with slews and loads
  set report [open $report_file a]
  puts $report "\n$name: [llength $into] constrained inputs, [llength $out_of] endpoints of its outputs"
  close $report
  report_checks -path_delay max -to $inst -fields {slew cap fanout} -digits 3 >> $report_file
  report_checks -path_delay max -from $inst -fields {slew cap fanout} -digits 3 >> $report_file
}

# Summary
set text "worst $worst_text, limit [format %.2f $required] ns, $parasitics"
if {$missed > 0} {
  puts [format "%-5s %-12s %s" FAIL sram-slack "$missed of [llength $sram_names] SRAMs short, $text"]
  exit 1
}
puts [format "%-5s %-12s %s" PASS sram-slack "[llength $sram_names] SRAMs, $text"]
