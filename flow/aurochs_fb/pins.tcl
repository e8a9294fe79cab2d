# Top pins

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Collect the signal ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

proc bits {ports pattern} {
  set found {}
  foreach name $ports {
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Order the formatter pins west to east
# This is the formatter's own pin order: the frame bus in mirror-column order
# with the control, clock, reset, step and ingest pins between its halves.
set frame [bits $ports {frame_data\[*\]}]
set south [concat [lrange $frame 0 127] frame_valid frame_ready clk rst_n stage_step \
  [bits $ports {in_data\[*\]}] in_valid in_ready [lrange $frame 128 end]]

# Order the test and scan pins south to north
set west [list tck trst_n tap_tms tap_tdi tap_tdo test_mode scan_en]
foreach scan_in [bits $ports {scan_in\[*\]}] {
  lappend west $scan_in [string map {scan_in scan_out} $scan_in]
}

# Check that every port has exactly one place
set placed [concat $south $west]
foreach name $ports {
  if {[llength [lsearch -all -exact $placed $name]] != 1} {
    utl::error FLW 942 "Port $name is not placed exactly once"
  }
}
foreach name $placed {
  if {$name ni $ports} {
    utl::error FLW 943 "No port $name"
  }
}

# Spread the formatter pins along the south edge
set layer Metal2
set pitch 0.48
set margin 20.0
set step [expr {($die_width - 2 * $margin) / ([llength $south] - 1)}]
set index 0
foreach name $south {
  set x [expr {round(($margin + $index * $step) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.24 1.0} -force_to_die_boundary
  incr index
}
puts "Placed [llength $south] formatter pins on the south edge, [format %.2f $step] um apart"

# Spread the test and scan pins along the west edge of the south strip
# They stay below the partitions, which block every layer that could carry
# them east.
set outline [top_outline]
set layer Metal3
set pitch 0.42
set bottom 10.0
set top [expr {[dict get $outline strip_top] - 10.0}]
set step [expr {($top - $bottom) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set y [expr {round(($bottom + $index * $step) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {1.0 0.24} -force_to_die_boundary
  incr index
}
puts "Placed [llength $west] test and scan pins on the west edge, [format %.2f $step] um apart"
