# Top outline

# Return the slots of the partitions and the top of the south strip
# Two columns of two partitions, centred across the die, the north row
# against the core's north edge, one channel between the columns and one
# between the rows.
# Every corner lies on the site and row grid.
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
  set row_channel $::env(TOP_ROW_CHANNEL)
  foreach gap [list $channel $row_channel] {
    if {$gap > $::env(TOP_CHANNEL_LIMIT)} {
      utl::error FLW 944 "Channel of $gap um is wider than $::env(TOP_CHANNEL_LIMIT) um"
    }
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

  set north [expr {$core_y0 + floor(($core_y1 - $height - $core_y0) / $row + 1e-6) * $row}]
  set south [expr {$north - $row_channel - $height}]
  set south [expr {$core_y0 + round(($south - $core_y0) / $row) * $row}]

  return [dict create width $width height $height west $west east $east \
    north $north south $south strip_top $south]
}
