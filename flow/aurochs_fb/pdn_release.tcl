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
