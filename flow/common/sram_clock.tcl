# Early SRAM clock

set ::sram_clock_name clk

# Cells that trim the lead, and its tolerance at every SRAM clock pin (ns)
set ::sram_lead_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::sram_leaf_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::sram_lead_tolerance 0.05

# Give the insertion delay of the rising clock edge at a pin
# The arrival is taken midway between early and late, which removes the
# symmetric derates, as in the flat clock report.
proc clock_insertion {pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]
        && $clock eq $::sram_clock_name} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  utl::error FLW 961 "No rising clock arrival at [get_full_name $pin] in scene $scene"
}

# List the SRAM clock pins and the registers' clock pins of the level
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/A_CLK]
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 960 "No SRAM clock pins found"
  }
  return [lsort -command compare_pin_names $pins]
}

proc compare_pin_names {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}

# Blocks are left out: a partition's clock pin at the top is balanced
# against its own tree, not early.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $::sram_clock_name] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 962 "No register clock pins found"
  }
  return $pins
}

# Give count, mean, min and max of some numbers
proc value_spread {values} {
  set sorted [lsort -real $values]
  list [llength $values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [lindex $sorted 0] [lindex $sorted end]
}

proc register_insertion {scene} {
  value_spread [lmap pin [register_clock_pins] {clock_insertion $pin $scene}]
}

# Give the lead of each SRAM clock pin on a register mean
proc sram_clock_leads {register_mean scene} {
  lmap pin [sram_clock_pins] {expr {$register_mean - [clock_insertion $pin $scene]}}
}

proc mean_lead {register_mean scene} {
  lindex [value_spread [sram_clock_leads $register_mean $scene]] 1
}

# Print the clock tree figures of both corners
# Returns the leads at the first scene.
proc report_sram_clock {title scenes} {
  puts "$title"
  puts [format "  %-6s %-30s %7s %8s %8s %8s %8s" corner group pins mean min max spread]
  set first_leads {}
  foreach scene $scenes {
    lassign [register_insertion $scene] count mean low high
    puts [format "  %-6s %-30s %7d %8.3f %8.3f %8.3f %8.3f" $scene "register insertion" \
      $count $mean $low $high [expr {$high - $low}]]
    set leads {}
    foreach pin [sram_clock_pins] {
      set insertion [clock_insertion $pin $scene]
      set lead [expr {$mean - $insertion}]
      lappend leads $lead
      puts [format "  %-6s %-30s %7s %8.3f %8s %8s %8s  lead %.3f" $scene [get_full_name $pin] 1 \
        $insertion "" "" "" $lead]
    }
    lassign [value_spread $leads] count lead_mean lead_low lead_high
    puts [format "  %-6s %-30s %7d %8.3f %8.3f %8.3f %8.3f" $scene "SRAM lead" \
      $count $lead_mean $lead_low $lead_high [expr {$lead_high - $lead_low}]]
    if {$first_leads eq ""} {
      set first_leads $leads
    }
  }
  return $first_leads
}

# Estimate the wires from a global route
# Placement estimates make the trunk's long net far slower than it routes, at
# the fast corner most, which leaves the lead short there and pads the SRAM
# data inputs for hold. A global route gives the lead that extraction finds
# to about 20 ps.
proc estimate_routed_wires {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Place a new clock cell
proc new_clock_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_of {inst name} {
  return [$inst findITerm $name]
}

# Give a new instance name from a prefix
proc unused_name {block prefix} {
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# Put a delay cell in front of the given input pins
# The cell takes over the pins' net as its input and drives them on a net of
# its own.
proc insert_clock_delay {master prefix driven x y} {
  set block [ord::get_db_block]
  set name [unused_name $block $prefix]
  set input_net [[lindex $driven 0] getNet]
  set delay_net [odb::dbNet_create $block ${name}_net]
  set delay [new_clock_cell $block $master $name $x $y]
  foreach iterm $driven {
    set driven_inst [$iterm getInst]
    set kept [$driven_inst isDoNotTouch]
    $driven_inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $delay_net
    $driven_inst setDoNotTouch $kept
  }
  [iterm_of $delay A] connect $input_net
  [iterm_of $delay X] connect $delay_net
  return $delay
}

# Remove the tree's buffers that drive nothing once the macros are gone
# The tree builder can give a macro a leaf of its own, whose buffer would then
# drive a net without loads or wire.
proc remove_unloaded_clock_buffers {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return
    }
    set input_net [[lindex $inputs 0] getNet]
    puts "Removing [$inst getName], which drives no load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Feed every SRAM clock pin from the clock port through a trunk of its own
# The tree builder balances the macros with the registers, which leaves the
# macros' input hold (up to 1.05 ns at A_DIN) to hundreds of delay cells. The
# trunk starts at the port net, ahead of the register tree, and a leaf buffer
# sits at each macro's clock pin. Delay cells are then added at the trunk's
# root until the macros lead the registers' mean arrival by about the target.
proc build_sram_clock {port_name early_target scene} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set iterms [lmap pin [sram_clock_pins] {sta::sta_to_db_pin $pin}]

  # Place the trunk root beside the clock port, or below the middle of the SRAM clock pins
  # At the top the warp banks stand in one row 1.8 mm long, mostly east of
  # the port. A root beside the port reached the east banks 0.15 ns after the
  # west ones, which the leaf trims took back from the lead.
  set port_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set port_x [$port_box xMin]
  set port_y [expr {[$port_box yMax] + 4000}]
  set root_x $port_x
  set root_y $port_y
  if {[info exists ::env(SRAM_TRUNK_ROOT)] && $::env(SRAM_TRUNK_ROOT) eq "middle"} {
    set pin_xs [lmap iterm $iterms {[$iterm getBBox] xMin}]
    set pin_ys [lmap iterm $iterms {[$iterm getBBox] yMin}]
    set root_x [expr {round(([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0)}]
    set root_y [expr {[tcl::mathfunc::min {*}$pin_ys] - 12000}]
  }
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
    puts "SRAM clock pin [[$iterm getInst] getName]/A_CLK taken off [$old_net getName]"
    remove_unloaded_clock_buffers $old_net
    incr index
  }
  global_connect
  detailed_placement
  estimate_routed_wires

  # Delay the register tree until the lead reaches the target
  # Each delay cell between the port and the tree's root moves the lead by
  # about 0.3 ns and every register's insertion delay with it. The trunk and
  # leaves are then trimmed cell by cell, which can only shorten the lead
  # once the tree is set.
  set tree_delays 0
  while 1 {
    set lead [measured_lead $scene]
    puts [format "SRAM clock lead %.3f ns with %d tree delay cells" $lead $tree_delays]
    if {$lead >= $early_target - $::sram_lead_tolerance / 2.0 || $tree_delays >= 6} {
      break
    }
    set driven {}
    foreach iterm [$port_net getITerms] {
      if {![string match sram_clk_* [[$iterm getInst] getName]]} {
        lappend driven $iterm
      }
    }
    insert_clock_delay $::env(SRAM_CLOCK_DELAY_CELL) clk_tree_delay $driven $port_x $port_y
    incr tree_delays
    global_connect
    detailed_placement
    estimate_routed_wires
  }
  # Trim the trunk, then route again
  # The routed stage sets the lead at every pin, leaves too.
  set_sram_clock_lead $scene $early_target $::sram_lead_tolerance $::sram_lead_cells $::sram_leaf_cells 0
  global_connect
  estimate_routed_wires
  set deviation [lead_deviation [lindex [register_insertion $scene] 1] $scene $early_target]
  puts [format "SRAM clock lead on a new global route: farthest pin %.3f ns off %.3f ns" $deviation $early_target]

  # Keep timing repair off the trunk and the tree's delay cells
  foreach inst [$block getInsts] {
    if {[string match sram_clk_* [$inst getName]] || [string match clk_tree_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Give the output pin that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# List the trunk's delay cells, root first
proc trunk_delay_cells {} {
  set cells {}
  set iterm [[[ord::get_db_block] findInst sram_clk_root] findITerm A]
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match sram_clk_trunk_delay_* [[$driver getInst] getName]]} {
      return $cells
    }
    lappend cells [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

# Take a delay cell out of the clock, its loads back onto its input net
proc remove_clock_delay {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $load setDoNotTouch $kept
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# List the delay cells in front of the leaf buffers
proc leaf_delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_clk_leaf_delay_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Make one change to the SRAM clock
# A change is a list of kind, cell and master: add MASTER in front of CELL
# (the root or a leaf buffer), drop CELL, or swap CELL to MASTER.
proc change_sram_clock {change} {
  lassign $change kind cell master
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  switch $kind {
    add {
      lassign [$inst getLocation] x y
      set prefix [expr {$cell eq "sram_clk_root" ? "sram_clk_trunk_delay" : "sram_clk_leaf_delay"}]
      set delay [insert_clock_delay $master $prefix [list [$inst findITerm A]] $x $y]
      $delay setDoNotTouch 1
    }
    drop {
      remove_clock_delay $inst
    }
    swap {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
    }
  }
}

proc measured_lead {scene} {
  mean_lead [lindex [register_insertion $scene] 1] $scene
}

# Give the largest distance of an SRAM clock pin's lead from the target
proc lead_deviation {register_mean scene target} {
  tcl::mathfunc::max {*}[lmap lead [sram_clock_leads $register_mean $scene] {expr {abs($lead - $target)}}]
}

# Weigh the farthest pin first and the mean distance second
# The mean lets a change of one leaf count where another pin stays farthest.
proc lead_cost {register_mean scene target} {
  set distances [lmap lead [sram_clock_leads $register_mean $scene] {expr {abs($lead - $target)}}]
  expr {[tcl::mathfunc::max {*}$distances] + 0.25 * [tcl::mathop::+ {*}$distances] / [llength $distances]}
}

# Set the lead on the trunk and its leaves alone
# Each step times every change of one cell and takes it back, then makes the
# best ones in turn until one brings the pins nearer the target once placed.
# With leaves 0 only the trunk changes, which is quick and serves where one
# lead fits every pin. The register tree stays as built, so that port timing
# and the top's balance of the partitions' insertion delay do not move. New
# wires are estimated until the caller routes them.
proc set_sram_clock_lead {scene target tolerance masters leaf_masters leaves} {
  set block [ord::get_db_block]
  set register_mean [lindex [register_insertion $scene] 1]
  set cost [lead_cost $register_mean $scene $target]
  for {set step 0} {$step < 12} {incr step} {
    set lead [mean_lead $register_mean $scene]
    set deviation [lead_deviation $register_mean $scene $target]
    puts [format "SRAM clock lead %.3f ns, farthest pin %.3f ns off %.3f ns; delay cells: %s" \
      $lead $deviation $target [join [lmap cell [concat [trunk_delay_cells] [leaf_delay_cells]] \
        {string cat [$cell getName] : [[$cell getMaster] getName]}] " "]]
    if {$deviation <= $tolerance / 2.0} {
      break
    }

    # List the changes of one cell
    set changes {}
    if {$lead > $target} {
      foreach master $masters {
        lappend changes [list add sram_clk_root $master]
      }
    }
    set cells [trunk_delay_cells]
    if {$leaves} {
      lappend cells {*}[leaf_delay_cells]
      foreach leaf [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] sram_clk_leaf_buf_*] {
        foreach master $masters {
          lappend changes [list add $leaf $master]
        }
        foreach master $leaf_masters {
          if {$master ne [[[$block findInst $leaf] getMaster] getName]} {
            lappend changes [list swap $leaf $master]
          }
        }
      }
    }
    foreach cell $cells {
      lappend changes [list drop [$cell getName] ""]
      foreach master $masters {
        if {$master ne [[$cell getMaster] getName]} {
          lappend changes [list swap [$cell getName] $master]
        }
      }
    }

    # Time each change and take it back
    # Only a change at the trunk's head moves the port net's load, and with it
    # the register mean.
    set ranked {}
    foreach change $changes {
      begin_trial
      change_sram_clock $change
      set trial_mean $register_mean
      if {[string match sram_clk_trunk_delay_* [lindex $change 1]] || [lindex $change 1] eq "sram_clk_root"} {
        set trial_mean [lindex [register_insertion $scene] 1]
      }
      set trial_cost [lead_cost $trial_mean $scene $target]
      end_trial -undo
      if {$trial_cost < $cost - 0.002} {
        lappend ranked [list $trial_cost $change]
      }
    }

    # Keep the first change that gains once placed
    set kept ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
      set change [lindex $entry 1]
      begin_trial
      change_sram_clock $change
      detailed_placement
      set new_mean [lindex [register_insertion $scene] 1]
      set new_cost [lead_cost $new_mean $scene $target]
      if {$new_cost < $cost - 0.002} {
        end_trial -keep
        set kept $change
        break
      }
      end_trial -undo
      puts "SRAM clock lead: [join $change { }] gains nothing once placed"
    }
    if {$kept eq ""} {
      puts "SRAM clock lead: no change of one cell brings the pins nearer the target"
      break
    }
    puts "SRAM clock change: [join $kept { }]"
    set register_mean $new_mean
    set cost $new_cost
  }
  return [lead_deviation $register_mean $scene $target]
}

# Give the early arrival of data at a pin
proc early_arrival {pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
  set earliest ""
  foreach {-> rise fall} [regexp -all -inline {r (-?[0-9.]+):\S+ f (-?[0-9.]+):} $report] {
    foreach value [list $rise $fall] {
      if {$earliest eq "" || $value < $earliest} {
        set earliest $value
      }
    }
  }
  return $earliest
}

proc hold_slack {pin scene} {
  set ends [find_timing_paths -to $pin -path_delay min -scenes $scene]
  if {[llength $ends] == 0} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# List the hold cells in front of each SRAM input
# A chain is the run of hold cells that drives the pin, nearest first, each
# with one load.
proc sram_input_pads {} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      set chain {}
      while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match hold* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
          break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      lappend pads [list [$inst getName]/[[$iterm getMTerm] getName] $chain]
    }
  }
  return $pads
}

# Count hold cells, and those in front of SRAM inputs by pin group
proc report_hold_cells {title} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr total
    }
  }
  set groups {}
  set padded_cells 0
  foreach pad [sram_input_pads] {
    lassign $pad pin chain
    regsub {\[\d+\]$} [lindex [split $pin /] end] {} group
    dict incr groups $group 0
    if {[llength $chain]} {
      dict incr groups $group
      incr padded_cells [llength $chain]
    }
  }
  puts "$title: $total hold cells, $padded_cells of them in front of SRAM inputs"
  dict for {group count} $groups {
    if {$count > 0} {
      puts [format "  %-14s %4d pins padded" $group $count]
    }
  }
  return [list $total $padded_cells]
}

# Take out the SRAM input pads that hold does not need
# A pin keeps as many of its pad cells as its hold slack at every scene needs
# to stay above the margin; the smallest cells go first. The delay of a cell is
# its early arrival step, wire included.
proc remove_spare_sram_pads {scenes margin} {
  set spare {}
  foreach pad [sram_input_pads] {
    lassign $pad pin_name chain
    if {![llength $chain]} {
      continue
    }
    set pin [get_pins $pin_name]
    set budget {}
    foreach scene $scenes {
      set slack [hold_slack $pin $scene]
      if {$slack eq ""} {
        set budget {}
        break
      }
      dict set budget $scene [expr {$slack - $margin}]
    }
    if {![dict size $budget]} {
      continue
    }
    set cells {}
    set load_pin $pin
    foreach cell $chain {
      set delays {}
      foreach scene $scenes {
        dict set delays $scene [expr {[early_arrival $load_pin $scene] \
          - [early_arrival [get_pins [$cell getName]/A] $scene]}]
      }
      lappend cells [list [$cell getName] $delays [dict get $delays [lindex $scenes 0]]]
      set load_pin [get_pins [$cell getName]/A]
    }
    foreach entry [lsort -real -index 2 $cells] {
      lassign $entry name delays
      set fits 1
      foreach scene $scenes {
        if {[dict get $delays $scene] > [dict get $budget $scene]} {
          set fits 0
        }
      }
      if {$fits} {
        foreach scene $scenes {
          dict set budget $scene [expr {[dict get $budget $scene] - [dict get $delays $scene]}]
        }
        lappend spare $name
      }
    }
  }
  # Name each cell: with no name or an unknown one the command strips every
  # buffer of the design, the clock tree too.
  puts "Removing [llength $spare] spare hold cells in front of SRAM inputs"
  set block [ord::get_db_block]
  foreach name $spare {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 963 "Hold cell $name not found"
    }
  }
  if {[llength $spare]} {
    set before [llength [$block getInsts]]
    remove_buffers {*}$spare
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $spare]} {
      utl::error FLW 964 "$removed cells went instead of [llength $spare]"
    }
  }
  return [llength $spare]
}
