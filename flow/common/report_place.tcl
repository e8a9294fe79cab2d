# Timing of a placed design at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst paths and the totals
set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

# Report the worst read path out of each macro
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_checks -path_delay max -from [get_cells [$inst getName]] -format end >> $report
  }
}

report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts "Setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"
