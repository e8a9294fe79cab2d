# Clock arrival across both levels

source [file join [file dirname [info script]] flat_load.tcl]

set mode [setting CLOCK_MODE func]
set sdc_dir [setting SDC_DIR constraints/$top]
set report_file [setting CLOCK_REPORT build/flat_timing/clock_$corner.txt]
set sram_clock_pin A_CLK
set sram_lead_target 0.8
read_mode_sdc $mode $sdc_dir/$mode.sdc

# Give the insertion delay of each clock that arrives at a pin
# The pin's rising edge is the active one for every register and SRAM of the
# design. Its arrival is taken midway between early and late, which removes
# the symmetric derates, less the time of the clock edge that caused it.
proc pin_insertion {pin} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
      set waveform [[lindex [get_clocks $clock] 0] waveform]
      set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
      dict set found $clock [list $early $late [expr {($early + $late) / 2.0 - $edge_time}]]
    }
  }
  return $found
}

# Give the level of an instance
proc level_of {name} {
  foreach instance $::partition_instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return $::top
}

# Collect the register clock pins
puts "Reading the clock arrival at every register of both levels"
set groups {}
set pin_lines {}
set missing {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set arrivals [pin_insertion $pin]
  if {![dict size $arrivals]} {
    lappend missing $name
    continue
  }
  dict for {clock values} $arrivals {
    dict lappend groups [list $clock registers [level_of $name]] [lindex $values 2]
    lappend pin_lines [format "%-5s %-9s %9.4f %9.4f %9.4f  %s" $clock register {*}$values $name]
  }
}

# Collect the SRAM clock pins
puts "Reading the clock arrival at every SRAM"
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -quiet [get_full_name $cell]/$sram_clock_pin]
  if {[llength $pin] != 1} {
    error "[get_full_name $cell] has no pin $sram_clock_pin"
  }
  lappend sram_pins $pin
}
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set arrivals [pin_insertion $pin]
  if {![dict size $arrivals]} {
    lappend missing $name
    continue
  }
  dict for {clock values} $arrivals {
    dict lappend groups [list $clock srams [level_of $name]] [lindex $values 2]
    lappend pin_lines [format "%-5s %-9s %9.4f %9.4f %9.4f  %s" $clock sram {*}$values $name]
  }
}

# Stop on what the report cannot stand without
puts "Found [llength $pin_lines] clock arrivals, [llength $missing] pins without one"
if {[llength $missing]} {
  error "[llength $missing] clock pins have no clock arrival, first [lrange $missing 0 9]"
}
foreach level [concat $top $partition_instances] {
  if {![llength [dict keys $groups [list * registers $level]]]} {
    error "no register clock pins found in $level"
  }
}
if {![llength [dict keys $groups [list * srams $top]]]} {
  error "no SRAM clock pins found in $top"
}
foreach instance $partition_instances {
  if {![llength [dict keys $groups [list * srams $instance]]]} {
    error "no SRAM clock pins found in $instance"
  }
}

# Give count, min, mean, max and skew of a list of arrivals
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc spread_line {label values} {
  format "%-28s %7d %8.3f %8.3f %8.3f %8.3f" $label {*}[spread $values]
}

# Write the report
set clocks [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
set output [open $report_file w]
puts $output "Clock arrival across levels, $top with [llength $partition_instances] x $partition"
puts $output ""
puts $output "corner       $corner"
puts $output "mode         $mode"
puts $output "parasitics   $parasitics"
puts $output "netlists     $top_netlist, $partition_netlist"
puts $output ""
puts $output "Insertion delay is the clock arrival at the pin, midway between early and"
puts $output "late, less the time of the clock edge. Skew is max - min within a group."

foreach clock $clocks {
  set all_registers {}
  set partition_registers {}
  set partition_srams {}
  puts $output ""
  puts $output "Clock $clock (ns)"
  puts $output ""
  puts $output [format "%-28s %7s %8s %8s %8s %8s" group pins min mean max skew]
  foreach level [concat $top $partition_instances] {
    set key [list $clock registers $level]
    if {[dict exists $groups $key]} {
      set values [dict get $groups $key]
      puts $output [spread_line "$level registers" $values]
      lappend all_registers {*}$values
      if {$level ne $top} {
        lappend partition_registers {*}$values
      }
    }
  }
  if {[llength $partition_registers]} {
    puts $output [spread_line "all partition registers" $partition_registers]
  }
  puts $output [spread_line "all registers" $all_registers]
  foreach level [concat $top $partition_instances] {
    set key [list $clock srams $level]
    if {[dict exists $groups $key]} {
      puts $output [spread_line "$level SRAM $sram_clock_pin" [dict get $groups $key]]
      if {$level ne $top} {
        lappend partition_srams {*}[dict get $groups $key]
      }
    }
  }
  if {[llength $partition_srams]} {
    puts $output [spread_line "all partition SRAM $sram_clock_pin" $partition_srams]
  }

  # SRAM lead against the registers of the same level
  set lead_lines {}
  foreach level [concat $top $partition_instances] {
    set sram_key [list $clock srams $level]
    set register_key [list $clock registers $level]
    if {![dict exists $groups $sram_key] || ![dict exists $groups $register_key]} {
      continue
    }
    set register_mean [lindex [spread [dict get $groups $register_key]] 2]
    set leads [lmap value [dict get $groups $sram_key] {expr {$register_mean - $value}}]
    lassign [spread $leads] count lead_min lead_mean lead_max
    lappend lead_lines [format "%-28s %7d %8.3f %8.3f %8.3f %8.3f" "$level SRAMs" $count $register_mean \
      $lead_min $lead_mean $lead_max]
  }
  if {[llength $lead_lines]} {
    puts $output ""
    puts $output "SRAM clock lead on the registers' mean of the same level (ns, target about $sram_lead_target at slow)"
    puts $output ""
    puts $output [format "%-28s %7s %8s %8s %8s %8s" group pins "reg mean" "lead min" "mean" "max"]
    puts $output [join $lead_lines "\n"]
  }
}

# List every SRAM pin
puts $output ""
puts $output "SRAM clock pins (ns)"
puts $output ""
puts $output [format "%-5s %-9s %9s %9s %9s  %s" clock kind early late insertion pin]
puts $output [join [lsearch -all -inline -regexp $pin_lines {^\S+\s+sram }] "\n"]
close $output
puts "Wrote $report_file"

# Keep every pin's arrival beside the timing reports
set output [open $out_dir/clock_pins.txt w]
puts $output [format "%-5s %-9s %9s %9s %9s  %s" clock kind early late insertion pin]
puts $output [join $pin_lines "\n"]
close $output
puts "Wrote $out_dir/clock_pins.txt"
