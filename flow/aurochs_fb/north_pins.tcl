# Buffers below the north partitions' inputs

# Give each input of a north partition its own buffer in the strip, below the pin
# A bit broadcast to all four partitions otherwise forms one net, whose
# shortest tree climbs the channel between the columns and runs along the
# channel between the rows to both north partitions. Those channels overflowed
# by thousands of tracks. Below its pin, a buffer drives a wire that climbs
# straight up on TopMetal1 over the south partition, and the strip carries the
# rest of the net.
proc buffer_north_inputs {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_middle [expr {[[$block getDieArea] yMax] / 2}]
  set partitions {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fb_gather"} {
      lappend partitions $inst
    } elseif {[$master isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  set strip_top [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
  set row [expr {round(3.78 * $dbu)}]
  set halo [expr {round($::env(TOP_WARP_HALO) * $dbu)}]

  set count 0
  foreach inst $partitions {
    if {[[$inst getBBox] yMin] < $die_middle} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net isDoNotTouch] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$strip_top - 2 * $row}]
      foreach bank $banks {
        if {$x > [$bank xMin] - $halo && $x < [$bank xMax] + $halo} {
          set y [expr {[$bank yMin] - $halo - 2 * $row}]
        }
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name north_input -net_name north_input]
      [sta::sta_to_db_inst $buffer] setDoNotTouch 1
      incr count
    }
  }
  puts "Buffered $count north partition inputs below their pins"
}
