# Port buffers at their pins

# Move each port's buffer to its pin and hold it there
# Placed with the logic, an input's buffer stood up to 1.4 mm from its pin,
# and the wire between them counted in no view: the partition's timing model
# gives the pin only the buffer's capacitance, and the top drove the whole
# wire through a small buffer. Flat timing found 2.1 ns of setup lost on the
# BIST address that way (run record *Flat timing*). At the pin, the wire
# belongs to the buffer's own arc.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_y [$core yMin]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer NULL
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  lappend ::port_buffers $buffer
  incr moved
}
detailed_placement
foreach buffer $::port_buffers {
  $buffer setPlacementStatus FIRM
}
puts "Port buffers moved to their pins: $moved"
