# Flat timing of both levels

source [file join [file dirname [info script]] flat_load.tcl]

set sdc_dir [setting SDC_DIR constraints/$top]
set modes [setting MODES "func bist shift capture"]
set digits 3

# Give the start, end and slack of the worst path
proc worst_path {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list - - -]
  }
  set worst [lindex $ends 0]
  list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [format %.3f [get_property $worst slack]]
}

# Give the worst slack of the paths through a pin, with their start and end
proc slack_through {pin delay} {
  set worst {}
  foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {![llength $worst]} {
    return [list - - -]
  }
  lreplace $worst 0 0 [format %.3f [lindex $worst 0]]
}

# Write the slack through every port pin of every partition instance
# The clock pins carry no data path, so they are left out in both views.
set boundary_clocks [setting BOUNDARY_CLOCK_PINS clk]
proc boundary_rows {mode} {
  set rows {}
  foreach instance $::partition_instances {
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      if {$port in $::boundary_clocks} {
        continue
      }
      lassign [slack_through $pin max] setup setup_start setup_end
      lassign [slack_through $pin min] hold
      lappend rows [join [list $mode $instance $port [get_property $pin direction] \
        $setup $hold $setup_start $setup_end] "\t"]
    }
  }
  return $rows
}

set rows {}
set boundary {}
foreach mode $modes {
  puts "Timing mode $mode at the $corner corner"
  read_mode_sdc $mode $sdc_dir/$mode.sdc

  # Write the constraints as read, with their reference pins
  # The port budgets count from the register nearest the mean clock arrival,
  # which the model view finds among the top's registers and the netlist view
  # among the partitions' as well. The netlist view reads the model view's
  # written constraints, so that both time a port path from the same register.
  if {[setting WRITE_SDC_DIR ""] ne ""} {
    file mkdir $::env(WRITE_SDC_DIR)
    write_sdc -no_timestamp $::env(WRITE_SDC_DIR)/$mode.sdc
  }

  # Collect the totals
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    error "mode $mode has no constrained path"
  }
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  set setup_path [worst_path max]
  set hold_path [worst_path min]

  # Write the worst paths of each group, then the worst endpoints
  set report $out_dir/${mode}_setup.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits $digits > $report
  report_checks -path_delay max -group_path_count 100 -format end -digits $digits >> $report
  set report $out_dir/${mode}_hold.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits $digits > $report
  report_checks -path_delay min -group_path_count 100 -format end -digits $digits >> $report

  puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, %d failing; hold WNS %.3f ns, TNS %.3f ns, %d failing" \
    $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
  lappend rows [join [list $mode $corner [format %.3f $setup_wns] [format %.3f $setup_tns] $setup_failing \
    [format %.3f $hold_wns] [format %.3f $hold_tns] $hold_failing {*}$setup_path {*}$hold_path] "\t"]

  set pins [boundary_rows $mode]
  puts "$mode $corner: slack through [llength $pins] partition pins"
  lappend boundary {*}$pins
}

# Write this corner's rows for the summary
set output [open $out_dir/slack.tsv w]
puts $output "# corner: $corner"
puts $output "# parasitics: $parasitics"
puts $output "# top netlist: $top_netlist"
puts $output "# partition view: $partition_view"
puts $output "# partition netlist: $partition_netlist ([join $partition_instances {, }])"
puts $output "# top parasitics: $top_spef"
puts $output "# partition parasitics: $partition_spef"
puts $output "# antenna diodes not timed: $diodes"
puts $output "# timer settings: [expr {$timer_settings eq {} ? {none} : $timer_settings}]"
puts $output [join {mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing \
  setup_start setup_end setup_slack hold_start hold_end hold_slack} "\t"]
puts $output [join $rows "\n"]
close $output
puts "Wrote $out_dir/slack.tsv"

# Write the load that the top hangs on each partition output
# Only the model view sees the top's own net from the pin; the partition's
# budgets take the largest of these.
if {$partition_view eq "liberty"} {
  set output [open $out_dir/boundary_loads.tsv w]
  puts $output "# corner: $corner"
  puts $output "# top parasitics: $top_spef"
  puts $output [join {instance pin net pin_cap wire_cap total_cap} "\t"]
  foreach instance $partition_instances {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      utl::redirectStringBegin
      report_net -digits 4 $net
      set text [utl::redirectStringEnd]
      set values {}
      foreach label {Pin Wire Total} {
        if {![regexp "$label capacitance: (\\S+)" $text -> value]} {
          error "no $label capacitance for net [get_full_name $net] on $instance pin"
        }
        lappend values [lindex [split $value -] end]
      }
      set port [string range [get_full_name $pin] [string length $instance/] end]
      puts $output [join [list $instance $port [get_full_name $net] {*}$values] "\t"]
    }
  }
  close $output
  puts "Wrote $out_dir/boundary_loads.tsv"
}

# Write the boundary slack of this view
set output [open $out_dir/boundary.tsv w]
puts $output "# corner: $corner"
puts $output "# partition view: $partition_view"
puts $output "# partition: $partition_netlist"
puts $output "# clock pins left out: $boundary_clocks"
puts $output [join {mode instance pin direction setup hold setup_start setup_end} "\t"]
puts $output [join $boundary "\n"]
close $output
puts "Wrote $out_dir/boundary.tsv"
