# Top macro placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [top_outline]

# Place the partitions in two columns of two
# Each partition's logic column must stand over its own frame slice pins, so
# the north row's logic columns face the channel between the columns and the
# south row's face the die edges.
set slots {
  u_gather0 west south R0
  u_gather1 west north MY
  u_gather2 east north R0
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

# Stand them in two facing pairs at the ends of the south strip
# In a row across the middle of the strip they stood between the south
# partitions' pins and the top's logic, and global routing overflowed in the
# gap above them and in the logic below (run record *Top global route*). At
# the ends, the lower bank of a pair is flipped (MX) so that its pins face the
# upper one's across a band, which opens towards the logic in the middle. The
# pairs keep a margin from the south edge, where the formatter's pins under
# them leave sideways.
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set band $::env(TOP_WARP_BAND)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set lower_y [expr {$core_y0 + 3.78 * ceil($::env(TOP_WARP_SOUTH_MARGIN) / 3.78)}]
set upper_y [expr {$lower_y + 3.78 * ceil(($bank_height + $band) / 3.78)}]
if {$upper_y + $bank_height > [dict get $outline strip_top] - $::env(TOP_WARP_HALO)} {
  utl::error FLW 952 "A pair of warp banks and a $band um band do not fit below the partitions"
}
set west_x [expr {$core_x0 + 0.48 * ceil($::env(TOP_WARP_MARGIN) / 0.48)}]
set east_x [expr {$core_x0 + 0.48 * floor(($core_x1 - $::env(TOP_WARP_MARGIN) - $bank_width - $core_x0) / 0.48)}]
foreach name $banks x [list $west_x $west_x $east_x $east_x] y [list $lower_y $upper_y $lower_y $upper_y] \
    orient {MX R0 MX R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "Placed $name at ([format %.2f $x], [format %.2f $y]) $orient"
}

# Keep cells off a margin round every macro
# The margin leaves room for pin access and for the partitions' antenna
# diodes, which are placed in the channels beside their inputs.
set partition_halo [lindex $::env(MACRO_PLACE_HALO) 0]
set warp_halo $::env(TOP_WARP_HALO)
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
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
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
