# Partition global route

set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find access points for every pin
pin_access

# Record pin access on the turned macros
# Each signal pin of a macro should have a preferred access point, on the
# layer of its pin shape, before the router is asked to reach it.
set report [open $::env(PIN_ACCESS_FILE) w]
puts $report [format "%-16s %-6s %6s %8s %8s %s" macro orient pins access without layers]
set missing_total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins 0
  set reached 0
  set missing {}
  array unset layers
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] == 0} {
      lappend missing [[$iterm getMTerm] getName]
      continue
    }
    incr reached
    set layer [[[lindex $points 0] getLayer] getName]
    incr layers($layer)
  }
  set layer_counts {}
  foreach layer [lsort [array names layers]] {
    lappend layer_counts "$layer:$layers($layer)"
  }
  puts $report [format "%-16s %-6s %6d %8d %8d %s" [$inst getName] [$inst getOrient] \
    $pins $reached [llength $missing] [join $layer_counts " "]]
  foreach name $missing {
    puts $report "  no access: [$inst getName]/$name"
  }
  incr missing_total [llength $missing]
}
close $report
puts "Macro pins without access: $missing_total"

# Route on the gcell grid
# The rounds of rerouting are those of the flow's own routing step, so that the
# result stands for it. Overflow is allowed here so that the congestion report
# and the database are written even for a crowded placement, and the caller
# judges the overflow. The report is written only when some gcell edge is over
# capacity.
file delete -force $::env(CONGESTION_FILE)
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_FILE) -allow_congestion -verbose

# Count the overflow from the congestion report
set edges 0
set tracks 0
if {[file exists $::env(CONGESTION_FILE)]} {
  set congestion [open $::env(CONGESTION_FILE)]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> over]} {
      incr edges
      incr tracks $over
    }
  }
  close $congestion
}
puts "Global route overflow: $tracks tracks on $edges gcell edges"

# List the die and macro outlines for the congestion map
set outline [open $::env(OUTLINE_FILE) w]
set die [$block getDieArea]
puts $outline "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outline "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $outline

# Time the placed design on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $::env(TIMING_FILE)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(TIMING_FILE)
report_tns >> $::env(TIMING_FILE)
report_wns >> $::env(TIMING_FILE)
puts "Global route setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"

write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)
if {$missing_total > 0} {
  utl::error FLW 950 "$missing_total macro pins have no access point"
}
