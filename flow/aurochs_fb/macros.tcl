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

# Line them up in the middle of the south strip, pins facing south
# The warp engine and ingest are placed below them, towards the south pins.
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set gap $::env(TOP_WARP_GAP)
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set row_width [expr {4 * $bank_width + 3 * $gap}]
set x [expr {round(($die_width - $row_width) / 2 / 0.48) * 0.48}]
set y [expr {[dict get $outline strip_top] - $::env(TOP_CHANNEL) - $bank_height}]
set y [expr {3.78 * floor($y / 3.78)}]
foreach name $banks {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  puts "Placed $name at ([format %.2f $x], [format %.2f $y]) R0"
  set x [expr {round(($x + $bank_width + $gap) / 0.48) * 0.48}]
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
