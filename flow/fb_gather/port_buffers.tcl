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
set outputs {}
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
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [list $buffer [$bterm getName]]
  }
  incr moved
}
detailed_placement
puts "Port buffers moved to their pins: $moved"

# Size each output's buffer for the load on its port
# The constraints give scan_out and the slice outputs the load that the top's
# extracted wires hang on them, up to 0.25 pF, which the 20 fF buffers drove
# with over 1 ns of slew. Each buffer takes the smallest drive whose arrival
# at the port is within 20 ps of the fastest, so that a larger input load on
# the stage before it is counted too.
estimate_parasitics -placement
set drives {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set margin 0.020
set sizes [dict create]
foreach output $outputs {
  lassign $output buffer port_name
  set instance [get_cells [$buffer getName]]
  set port [get_ports $port_name]
  set arrivals {}
  foreach drive $drives {
    replace_cell $instance $drive
    lappend arrivals [get_property $port arrival_max]
  }
  set fastest [tcl::mathfunc::min {*}$arrivals]
  foreach drive $drives arrival $arrivals {
    if {$arrival <= $fastest + $margin} {
      replace_cell $instance $drive
      dict incr sizes $drive
      break
    }
  }
}
puts "Output port buffers by drive: [join [lmap {drive count} $sizes {string cat $drive " " $count}] {, }]"

# Legalize the larger buffers beside their pins, then hold them there
detailed_placement
foreach buffer $::port_buffers {
  $buffer setPlacementStatus FIRM
}
