# Top macro placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [top_outline]

# Place the partitions in two columns of two
# A partition's segment and row pins lie under its macros and its frame
# slice pins under its logic column. The south row faces its logic columns
# to the die edges, so that each slice drops onto its own frame pins. The
# north row takes the same orientation as the partition below it, so that
# each broadcast bit's pins of the two partitions in a column stand at one x
# and the wire between them runs straight up on TopMetal1. The north slices
# drop at the die edges instead, about 650 um from their frame pins.
set slots {
  u_gather0 west south R0
  u_gather1 west north R0
  u_gather2 east north MY
  u_gather3 east south MY
}
foreach {name column row orient} $slots {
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

# Stand them in pairs side by side at the ends of the south strip
# The strip is 257 um tall, too low for two banks stacked with a pin band
# between them. Each bank stands upright (R0) with its pins facing the logic
# below it, and its top a gap short of the south partitions, so that the
# partitions' pins above it reach Metal5 and TopMetal1 over it. At the ends
# the banks sit under the south partitions' frame slices and the north
# partitions' segment and row buses, which arrive on TopMetal1 and pass over
# them, and they leave the middle of the strip to the south partitions' own
# buses, the warp engine and the ingest. The west pair keeps a margin from
# the west edge, where the test and scan pins enter along the whole strip.
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set halo $::env(TOP_WARP_HALO)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set top_y [expr {[dict get $outline strip_top] - $::env(TOP_WARP_NORTH_GAP) - $bank_height}]
set bank_y [expr {$core_y0 + 3.78 * floor(($top_y - $core_y0) / 3.78)}]
if {$bank_y - $halo < $core_y0 + 90.0} {
  utl::error FLW 952 "The warp banks leave less than 90 um of rows below them"
}
set pitch [expr {0.48 * ceil(($bank_width + 2 * $halo) / 0.48)}]
set west_x [expr {$core_x0 + 0.48 * ceil($::env(TOP_WARP_WEST_MARGIN) / 0.48)}]
set east_x [expr {$core_x0 + 0.48 * floor(($core_x1 - $::env(TOP_WARP_EAST_MARGIN) - $bank_width - $core_x0) / 0.48)}]
set xs [list $west_x [expr {$west_x + $pitch}] [expr {$east_x - $pitch}] $east_x]
foreach name $banks x $xs {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation R0 -exact
  puts "Placed $name at ([format %.2f $x], [format %.2f $bank_y]) R0"
}

# Keep cells off a margin round every macro
# The margin leaves room for pin access and for the partitions' antenna
# diodes, which are placed in the channels beside their inputs.
set partition_halo [lindex $::env(MACRO_PLACE_HALO) 0]
set warp_halo $halo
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
  set die [$block getDieArea]
  create_blockage -region [list [expr {max([$box xMin] / double($dbu) - $halo, [$die xMin] / double($dbu))}] \
    [expr {max([$box yMin] / double($dbu) - $halo, [$die yMin] / double($dbu))}] \
    [expr {min([$box xMax] / double($dbu) + $halo, [$die xMax] / double($dbu))}] \
    [expr {min([$box yMax] / double($dbu) + $halo, [$die yMax] / double($dbu))}]]
}

# Report the channels
set west_box [[$block findInst u_gather0] getBBox]
set east_box [[$block findInst u_gather3] getBBox]
set north_box [[$block findInst u_gather1] getBBox]
set columns [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
set rows [expr {([$north_box yMin] - [$west_box yMax]) / double($dbu)}]
puts "Channels: [format %.2f $columns] um between columns, [format %.2f $rows] um between rows"

# Keep cells out of the channels until the antenna diodes go in
# Repeaters placed there strung their nets along the channels, which carry
# only about 40 tracks a layer. The blockages are taken off again before
# global routing, so that the diodes can sit beside the partition pins.
set south_box [[$block findInst u_gather0] getBBox]
set north_top [[$block findInst u_gather1] getBBox]
set channels [list \
  [list [expr {[$west_box xMax] / double($dbu)}] [expr {[$south_box yMin] / double($dbu)}] \
     [expr {[$east_box xMin] / double($dbu)}] [expr {[$north_top yMax] / double($dbu)}]] \
  [list [expr {[$west_box xMin] / double($dbu)}] [expr {[$west_box yMax] / double($dbu)}] \
     [expr {[$east_box xMax] / double($dbu)}] [expr {[$north_box yMin] / double($dbu)}]]]
foreach channel $channels {
  set blockage [create_blockage -region $channel]
}
puts "Channels blocked: $channels"
