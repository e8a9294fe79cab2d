# Early SRAM clock

# Mean clock arrival at the registers of a clock, without the macros
proc register_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc sram_clock_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max])}]
  }
  return $latest
}

proc new_clock_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::sram_clock_cells $inst
  return $inst
}

proc iterm_of {inst name} {
  return [$inst findITerm $name]
}

# Feed every SRAM clock pin from the clock port through a trunk of its own
# The tree builder balances the macros with the registers, which leaves the
# macros' input hold (up to 1.05 ns at A_DIN) to hundreds of delay cells. The
# trunk starts at the port net, ahead of the register tree, and a leaf buffer
# sits at each macro's clock pin. Delay cells are then added at the trunk's
# root until the macros lead the registers' mean arrival by about the target.
proc build_sram_clock {port_name early_target} {
  set ::sram_clock_cells {}
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set pins {}
  set iterms {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    lappend iterms $iterm
  }
  if {[llength $iterms] == 0} {
    utl::error FLW 960 "No SRAM clock pins found"
  }

  # Place the trunk root beside the clock port
  set port_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set root_x [$port_box xMin]
  set root_y [expr {[$port_box yMax] + 4000}]
  set trunk [odb::dbNet_create $block sram_clk_trunk]
  set root [new_clock_cell $block sg13g2_buf_16 sram_clk_root $root_x $root_y]
  [iterm_of $root A] connect $port_net
  [iterm_of $root X] connect $trunk

  # Give each macro a leaf buffer at its clock pin
  set index 0
  foreach iterm $iterms {
    set old_net [$iterm getNet]
    $iterm disconnect
    set leaf_net [odb::dbNet_create $block sram_clk_leaf_$index]
    set box [$iterm getBBox]
    set leaf [new_clock_cell $block sg13g2_buf_8 sram_clk_leaf_buf_$index [$box xMin] [expr {[$box yMin] - 6000}]]
    [iterm_of $leaf A] connect $trunk
    [iterm_of $leaf X] connect $leaf_net
    $iterm connect $leaf_net
    lappend pins [get_pins [[$iterm getInst] getName]/A_CLK]
    puts "SRAM clock pin [[$iterm getInst] getName]/A_CLK taken off [$old_net getName]"
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Delay the trunk or the register tree until the lead is near the target
  # A lead short of the target puts a delay cell between the port and the
  # register tree's root, and one past it a delay cell at the trunk's root. A
  # cell moves the lead by about 0.3 ns, so the loop stops within half of that.
  set trunk_delays 0
  set tree_delays 0
  while 1 {
    set lead [expr {[register_clock_mean] - [sram_clock_arrival $pins]}]
    puts [format "SRAM clock lead %.3f ns with %d trunk and %d tree delay cells" $lead $trunk_delays $tree_delays]
    if {abs($lead - $early_target) < 0.15 || $trunk_delays + $tree_delays >= 6} {
      break
    }
    if {$lead > $early_target} {
      set name sram_clk_trunk_delay_$trunk_delays
      set driven [list [iterm_of $root A]]
      incr trunk_delays
    } else {
      set name clk_tree_delay_$tree_delays
      set driven {}
      foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
        if {[lsearch -exact $::sram_clock_cells [$iterm getInst]] < 0 || [string match clk_tree_delay_* [[$iterm getInst] getName]]} {
          lappend driven $iterm
        }
      }
      incr tree_delays
    }
    set input_net [[lindex $driven 0] getNet]
    set delay_net [odb::dbNet_create $block ${name}_net]
    set delay [new_clock_cell $block $::env(SRAM_CLOCK_DELAY_CELL) $name $root_x $root_y]
    foreach iterm $driven {
      $iterm disconnect
      $iterm connect $delay_net
    }
    [iterm_of $delay A] connect $input_net
    [iterm_of $delay X] connect $delay_net
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  set ::sram_clock_lead $lead

  # Keep timing repair off the trunk
  foreach inst $::sram_clock_cells {
    $inst setDoNotTouch 1
  }
}
