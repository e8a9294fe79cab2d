# Read-data registers at their macro pins

# Put each read-data register beside the A_DOUT pin that it samples
# The read path from a 512x64 macro leaves well under a nanosecond, so the
# register must stand within a few microns of its pin. The placer keeps it in
# the band but not next to the pin, and the resizer then buffers the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set gap [expr {round(($::env(FB_MACRO_HALO) + 0.5) * $dbu)}]

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Follow a net through buffers to the register that it feeds
proc fed_register {net buffers_name} {
  upvar $buffers_name buffers
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
          && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[is_buffer $inst] && [llength [$net getITerms]] == 2} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set moved 0
set buffers {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set clock_pin [[$inst findITerm A_CLK] getBBox]
  set east [expr {[$clock_pin xMin] > ([$box xMin] + [$box xMax]) / 2}]

  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [fed_register [$iterm getNet] buffers]
    if {$register eq ""} {
      continue
    }
    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    if {$east} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - $width}]
    }
    set y [expr {[$core yMin] + (([$pin yMin] - [$core yMin]) / $row_height) * $row_height}]
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
}

# Drop the buffers between the pins and their registers, then legalize
if {[llength $buffers] > 0} {
  remove_buffers [lmap buffer $buffers {sta::db_to_sta_inst $buffer}]
}
detailed_placement
puts "Read-data registers: $moved moved beside their pins, [llength $buffers] buffers removed"
