# Tie cells at the macro pins

# Give every tied macro input a tie cell of its own beside the pin
# The wrappers tie A_DLY and both bit masks, 129 pins a macro. The tie cells
# that the floorplan makes are moved and shared by later steps, and their
# wires then run hundreds of microns along the pin bands. The new ones are
# held where they stand.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(($::env(FB_MACRO_HALO) + 0.5) * $dbu)}]
set ::tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Return the tie cell behind a net, through buffers, or nothing
proc tie_source {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $::tie_outputs $master]} {
      return $master
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Return the group of the pin band that holds a point, or nothing
# The bands take only their own group's cells, so a new cell must join it.
proc band_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

set made 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set clock_pin [[$inst findITerm A_CLK] getBBox]
  set east [expr {[$clock_pin xMin] > ([$box xMin] + [$box xMax]) / 2}]

  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set master_name [tie_source [$iterm getNet]]
    if {$master_name eq ""} {
      continue
    }
    set master [$db findMaster $master_name]
    set name "pin_tie_$made"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm [dict get $::tie_outputs $master_name]] connect $net

    set pin [$iterm getBBox]
    if {$east} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    }
    set y [expr {[$core yMin] + (([$pin yMin] - [$core yMin]) / $row_height) * $row_height}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    set group [band_group $x $y]
    if {$group ne ""} {
      $group addInst $tie
    }
    incr made
  }
}

# Remove the buffers and tie cells that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $master_name]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [$iterm getNet]
        set loads [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set again 1
    }
  }
}
puts "Macro pin ties: $made tie cells beside their pins, $removed cells left without loads removed"
