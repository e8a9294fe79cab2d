# Release the partitions' TopMetal1

# Remove the obstructions that kept the core grid off the partitions
set block [ord::get_db_block]
set released 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "TopMetal1"} {
    continue
  }
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fb_gather" && [$inst_box xMin] == [$box xMin] && [$inst_box yMin] == [$box yMin]
        && [$inst_box xMax] == [$box xMax] && [$inst_box yMax] == [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr released
      break
    }
  }
}
puts "Released TopMetal1 over $released partitions"

# Remove the macro placer's soft blockages beside the warp banks
# The placer marks the bands between a bank and the partitions as notches to
# keep cells out of, but those bands hold the warp engine and the ingest.
set removed 0
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {![$blockage isSoft] || $inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    continue
  }
  set box [$blockage getBBox]
  if {[$box yMax] <= [[$inst getBBox] yMin] || [$box yMin] >= [[$inst getBBox] yMax]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed soft blockages beside the warp banks"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
puts "Soft blockages left: $soft"

# Keep the via stacks at the ends of each warp bank
# A stack on each of the banks' 72 Metal4 supply pins put a TopMetal1 pad
# every 5.6 um across the bank under each TopMetal2 strap. Wires between
# the bands above and below a bank cross it on TopMetal1, and with those
# pads, and then with a stack on every fourth pin, the detailed router
# stopped at 1,000 to 2,000 shorts over the banks. The pins of each supply are joined inside the
# macro, so the two outermost pins of each supply at each end, and the four
# VDD! pins in the middle, feed it.
proc warp_stack_columns {net bank} {
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMin] && $y < [$bank yMax]} {
        dict lappend columns $x $box
      }
    }
  }
  return $columns
}

set kept 0
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    continue
  }
  set bank [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 956 "[$inst getName] is not placed R0"
  }
  set periphery {}
  foreach mpin [[[$inst getMaster] findMTerm VDD!] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "Metal4" && [$shape dy] > 50 * [$block getDbUnitsPerMicron]} {
        lappend periphery [expr {[[$inst getBBox] xMin] + [$shape xMin]}] [expr {[[$inst getBBox] xMin] + [$shape xMax]}]
      }
    }
  }
  set periphery [list [tcl::mathfunc::min {*}$periphery] [tcl::mathfunc::max {*}$periphery]]
  foreach net_name {VDD VSS} {
    set columns [warp_stack_columns [$block findNet $net_name] $bank]
    set xs [lsort -integer [dict keys $columns]]
    set index 0
    foreach x $xs {
      if {$index < 2 || $index >= [llength $xs] - 2 || ($x >= [lindex $periphery 0] && $x <= [lindex $periphery 1])} {
        incr kept
      } else {
        foreach box [dict get $columns $x] {
          odb::dbSBox_destroy $box
        }
        incr dropped
      }
      incr index
    }
  }
}
puts "Warp bank via stacks: $kept columns kept, $dropped taken out"

# Close the band below the south row to the layers under TopMetal1
# The formatter pins sit on TopMetal1 in the 3.78 um below the partitions.
# With Metal2 to Metal5 open there, the global router jogged formatter wires
# along the band to other TopMetal1 tracks over the partition, and the
# detailed router left 300 shorts on TopMetal1 over the south row. Without
# them each wire keeps its own track from the strip to its pin. The band is
# closed once the grid is built, so that the rails of the first row stay
# whole.
set die [$block getDieArea]
set south_y [[[$block findInst u_gather0] getBBox] yMin]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $south_y
}
puts "Closed the band below the south row on Metal2 to Metal5"

# Close the channel beside each row to signal wires
# No partition pin faces the channel, but the router took it as a way from
# the formatter pins next to it into the strip, and jogged there on
# TopMetal1 into the wire of the neighbouring pin. The grid is built by now,
# so the channel keeps its supply vias.
set west_box [[$block findInst u_gather0] getBBox]
set east_box [[$block findInst u_gather3] getBBox]
set closed 0
foreach name {u_gather0 u_gather1} {
  set box [[$block findInst $name] getBBox]
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$west_box xMax] [$box yMin] [$east_box xMin] [$box yMax]
    incr closed
  }
}
puts "Closed the channel beside both rows on Metal2 to Metal5 ($closed obstructions)"
