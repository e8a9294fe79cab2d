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

# Order the formatter pins west to east in three groups
# This is the formatter's own pin order: the frame bus in mirror-column order
# with the control, clock, reset, step and ingest pins between its halves.
set frame [bits $ports {frame_data\[*\]}]
set groups [list \
  [lrange $frame 0 127] \
  [concat frame_valid frame_ready clk rst_n stage_step [bits $ports {in_data\[*\]}] in_valid in_ready] \
  [lrange $frame 128 end]]

# Order the test and scan pins south to north
set west [list tck trst_n tap_tms tap_tdi tap_tdo test_mode scan_en]
foreach scan_in [bits $ports {scan_in\[*\]}] {
  lappend west $scan_in [string map {scan_in scan_out} $scan_in]
}

# Check that every port has exactly one place
set placed [concat {*}$groups $west]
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

# Find the TopMetal1 tracks that run clear from the south edge to the strip
# A formatter wire crosses a south partition on TopMetal1, the only layer
# open there, and TopMetal1 cannot jog. Its track must miss the partition's
# strap pairs, the core grid's straps in the strip and the channel, with a
# wire's spacing and half its width to each.
set outline [top_outline]
set blocked [core_strap_spans]
foreach {name column row orient} $::top_slots {
  if {$row eq "south"} {
    lappend blocked {*}[partition_strap_spans $outline $column $orient]
  }
}
set channel_west [expr {[dict get $outline west] + [dict get $outline width]}]
lappend blocked [list $channel_west [dict get $outline east]]

set layer TopMetal1
set pitch 3.28
set offset 1.64
set clearance [expr {1.64 + 0.82 + 0.5}]
set free {}
for {set track 0} {$offset + $track * $pitch < $die_width} {incr track} {
  set x [expr {round(($offset + $track * $pitch) * 100) / 100.0}]
  set clear 1
  foreach span $blocked {
    if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
  }
}

# Spread each group evenly over the free tracks of its stretch
# The frame halves lie under the partitions' logic columns at the die's
# ends, below the frame FIFO halves, and the ingest and control pins lie in
# the middle, below the ingest. Each stretch holds at least two free tracks
# a pin, so that no two pins stand on neighbouring tracks. Pins one track
# apart left the detailed router with shorts between their wires over the
# south row, where it had moved one wire aside to reach a via in the strip.
set end $::env(TOP_FRAME_PIN_SPAN)
set stretches [list [list 12 $end] [list [expr {$end + 12}] [expr {$die_width - $end - 12}]] \
  [list [expr {$die_width - $end}] [expr {$die_width - 12}]]]
foreach group $groups stretch $stretches {
  set tracks {}
  foreach x $free {
    if {$x >= [lindex $stretch 0] && $x <= [lindex $stretch 1]} {
      lappend tracks $x
    }
  }
  set count [llength $group]
  if {[llength $tracks] < 2 * $count - 1} {
    utl::error FLW 946 "$count pins need [expr {2 * $count - 1}] free tracks in $stretch, found [llength $tracks]"
  }
  set index 0
  foreach name $group {
    set x [lindex $tracks [expr {int(round($index * ([llength $tracks] - 1) / double(max($count - 1, 1))))}]]
    place_pin -pin_name $name -layer $layer -location [list $x 1.0] -pin_size {1.64 2.0} -force_to_die_boundary
    incr index
  }
  puts "Placed $count formatter pins on $layer between [lindex $stretch 0] and [lindex $stretch 1] um, [llength $tracks] free tracks"
}

# Spread the test and scan pins along the west edge of the strip
set layer Metal3
set pitch 0.42
set bottom [expr {[dict get $outline strip_bottom] + 10.0}]
set top [expr {[dict get $outline strip_top] - 10.0}]
set step [expr {($top - $bottom) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set y [expr {round(($bottom + $index * $step) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {1.0 0.24} -force_to_die_boundary
  incr index
}
puts "Placed [llength $west] test and scan pins on the west edge, [format %.2f $step] um apart"
