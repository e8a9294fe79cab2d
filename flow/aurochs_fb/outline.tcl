# Top outline

# Partition slots: instance, column, row, orientation
# The north row stands as the partition is drawn, pins on its south edge.
# The south row is flipped about the x axis, so that its pins face north
# into the strip as well. The east column is mirrored, so that every logic
# column and its frame slice lie at a die edge.
set ::top_slots {
  u_gather0 west south MX
  u_gather1 west north R0
  u_gather2 east north MY
  u_gather3 east south R180
}

# Return the slots of the partitions and the strip between the rows
# Two columns of two partitions, centred across the die, the south row on
# the core's south edge and the north row on its north edge. Every corner
# lies on the site and row grid.
proc top_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site 0.48
  set row 3.78

  set master [[ord::get_db] findMaster fb_gather]
  if {$master eq "NULL"} {
    utl::error FLW 940 "No fb_gather abstract is loaded"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set channel $::env(TOP_CHANNEL)
  if {$channel > $::env(TOP_CHANNEL_LIMIT)} {
    utl::error FLW 944 "Channel of $channel um is wider than $::env(TOP_CHANNEL_LIMIT) um"
  }

  set die_width [expr {[$die dx] / double($dbu)}]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  set west [expr {($die_width - 2 * $width - $channel) / 2}]
  set west [expr {$core_x0 + round(($west - $core_x0) / $site) * $site}]
  set east [expr {$west + $width + $channel}]
  set east [expr {$core_x0 + round(($east - $core_x0) / $site) * $site}]
  if {$west < $core_x0} {
    utl::error FLW 941 "Two partitions and a $channel um channel do not fit across the die"
  }

  set south $core_y0
  set north [expr {$core_y0 + floor(($core_y1 - $height - $core_y0) / $row + 1e-6) * $row}]
  set strip_bottom [expr {$south + $height}]
  if {$north - $strip_bottom < 200.0} {
    utl::error FLW 945 "The strip between the rows is only [format %.2f [expr {$north - $strip_bottom}]] um tall"
  }

  return [dict create width $width height $height west $west east $east \
    north $north south $south strip_bottom $strip_bottom strip_top $north]
}

# Return the x ranges that a partition's TopMetal1 straps cover in its slot
proc partition_strap_spans {outline column orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster fb_gather]
  set x0 [dict get $outline $column]
  set width [dict get $outline width]
  set mirrored [expr {$orient in {MY R180}}]
  set spans {}
  foreach supply {VDD VSS} {
    foreach mpin [[$master findMTerm $supply] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set a [expr {[$shape xMin] / double($dbu)}]
        set b [expr {[$shape xMax] / double($dbu)}]
        if {$mirrored} {
          lappend spans [list [expr {$x0 + $width - $b}] [expr {$x0 + $width - $a}]]
        } else {
          lappend spans [list [expr {$x0 + $a}] [expr {$x0 + $b}]]
        }
      }
    }
  }
  return $spans
}

# Return the x ranges of the core grid's TopMetal1 straps in the strip
# Straps of both supplies alternate at half the pitch, centred on the offset
# from the core's west edge, as the power grid script lays them.
proc core_strap_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set half [expr {$::env(TOP_STRAP_WIDTH) / 2.0}]
  set spans {}
  for {set x [expr {$x0 + $::env(TOP_STRAP_OFFSET)}]} {$x < $x1} {set x [expr {$x + $::env(TOP_STRAP_PITCH) / 2.0}]} {
    lappend spans [list [expr {$x - $half}] [expr {$x + $half}]]
  }
  return $spans
}
