# Top macro placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [top_outline]

# Place the partitions in two rows facing the strip
# Each broadcast bit's pins in a column stand at one x on both sides of the
# strip, and the frame slices lie at the die's ends, above and below their
# own frame pins.
foreach {name column row orient} $::top_slots {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fb_gather"} {
    utl::error FLW 950 "No partition instance $name"
  }
  set location [list [dict get $outline $column] [dict get $outline $row]]
  place_macro -macro_name $name -location $location -orientation $orient -exact
  puts "Placed $name at ([format %.2f [lindex $location 0]], [format %.2f [lindex $location 1]]) $orient"
}

# Find the warp grid banks, bank 0 first
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 951 "Expected four warp grid banks, found [llength $banks]"
}

# Stand the banks in one row across the middle of the strip
# Every partition edge carries pins along its whole width, so a bank leaves
# a band of rows on both sides for the pins above and below it. Wires
# between the bands cross the banks on Metal5 and TopMetal1 or pass through
# the gaps, the widest of them at the channel, where the partitions' BIST
# pins meet. The frame FIFO halves keep the strip's ends to themselves.
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set gap $::env(TOP_WARP_GAP)
set middle_gap $::env(TOP_WARP_MIDDLE_GAP)
set row_width [expr {4 * $bank_width + 2 * $gap + $middle_gap}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set strip_bottom [dict get $outline strip_bottom]
set strip_top [dict get $outline strip_top]
set bank_y [expr {($strip_bottom + $strip_top - $bank_height) / 2 + $::env(TOP_WARP_RAISE)}]
set bank_y [expr {$core_y0 + 3.78 * round(($bank_y - $core_y0) / 3.78)}]
set x [expr {($die_width - $row_width) / 2}]
set xs [list $x [expr {$x + $bank_width + $gap}] \
  [expr {$x + 2 * $bank_width + $gap + $middle_gap}] [expr {$x + 3 * $bank_width + 2 * $gap + $middle_gap}]]
foreach name $banks x $xs {
  set x [expr {$core_x0 + 0.48 * round(($x - $core_x0) / 0.48)}]
  place_macro -macro_name $name -location [list $x $bank_y] -orientation R0 -exact
  puts "Placed $name at ([format %.2f $x], [format %.2f $bank_y]) R0"
}
puts [format "Strip %.2f to %.2f um; bands of %.2f um below and %.2f um above the banks" $strip_bottom $strip_top \
  [expr {$bank_y - $strip_bottom}] [expr {$strip_top - $bank_y - $bank_height}]]

# Keep cells off a margin round every macro
# The margin leaves room for pin access and for the partitions' antenna
# diodes, which are placed beside their inputs.
set partition_halo [lindex $::env(MACRO_PLACE_HALO) 0]
set warp_halo $::env(TOP_WARP_HALO)
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fb_gather"} {
    set halo $partition_halo
  } elseif {$master_name eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set halo $warp_halo
  } else {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list [expr {max([$box xMin] / double($dbu) - $halo, [$die xMin] / double($dbu))}] \
    [expr {max([$box yMin] / double($dbu) - $halo, [$die yMin] / double($dbu))}] \
    [expr {min([$box xMax] / double($dbu) + $halo, [$die xMax] / double($dbu))}] \
    [expr {min([$box yMax] / double($dbu) + $halo, [$die yMax] / double($dbu))}]]
}

# Report the channel
set west_box [[$block findInst u_gather0] getBBox]
set east_box [[$block findInst u_gather3] getBBox]
set columns [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
puts "Channel: [format %.2f $columns] um between columns"

# Keep cells out of the channel beside each row until the antenna diodes go in
# Repeaters placed there strung their nets along the channel, which carries
# only about 40 tracks a layer. The blockages are taken off again before
# global routing, so that the diodes can sit beside the partition pins. The
# strip's own stretch of the channel stays open.
set channel_x0 [expr {[$west_box xMax] / double($dbu)}]
set channel_x1 [expr {[$east_box xMin] / double($dbu)}]
foreach name {u_gather0 u_gather1} {
  set box [[$block findInst $name] getBBox]
  set channel [list $channel_x0 [expr {[$box yMin] / double($dbu)}] $channel_x1 [expr {[$box yMax] / double($dbu)}]]
  create_blockage -region $channel
  puts "Channel blocked: $channel"
}

