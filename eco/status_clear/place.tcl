# Status clear ECO, placement of the new cells

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the cells that the patch added
# They are the only ones not placed yet.
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  }
}
puts "ECO placement: [llength $new_cells] new cells"

# Start each new cell at the centre of what it connects to
# A neighbour that is new itself counts with its last position, so a chain
# of new gates settles between its ends. Nets of more than 24 pins (resets,
# the new wide nets) are left out unless the cell has no other. Placing each
# cell at the centre of its fan-in alone was tried and left more new wire in
# the strip (run record, section Placement of the new cells).
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set max_pins 24
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    foreach {limit inputs_only} [list $max_pins 0 1000000 0] {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {($inputs_only && ![$iterm isInputSignal]) || [llength [$net getITerms]] > $limit} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($inputs_only && ![$other isOutputSignal])} {
            continue
          }
          if {[$neighbour isPlaced]} {
            lappend points [pin_place $other]
          } elseif {[dict get $position [$neighbour getName]] ne ""} {
            lappend points [dict get $position [$neighbour getName]]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $points] > 0} {
        set x 0
        set y 0
        foreach point $points {
          incr x [lindex $point 0]
          incr y [lindex $point 1]
        }
        dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        break
      }
    }
  }
}
foreach inst $new_cells {
  set location [dict get $position [$inst getName]]
  if {$location eq ""} {
    utl::error FLW 976 "New cell [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
# The fillers are taken out first, so that their sites are free, and put back
# by the routing step. The old status of each cell is set back afterwards.
remove_fillers
set status {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst old} $status {
  $inst setPlacementStatus $old
}
check_placement

# Report how far each new cell moved from its start
set moves {}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  lappend moves [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
}
set moves [lsort -real $moves]
puts [format "ECO placement: moved by legalization %.1f um at the median, %.1f um at most" \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

write_db $::env(ODB_OUT)
