# Floorplan and scan check

# Settings from the environment
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set freeze [expr {[info exists ::env(CHECK_FREEZE)] && $::env(CHECK_FREEZE) eq "1"}]
set need_scan [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED) eq "1"}]
set need_grid [expr {[info exists ::env(CHECK_GRID)] && $::env(CHECK_GRID) eq "1"}]
set chain_file [expr {[info exists ::env(CHECK_CHAIN_FILE)] ? $::env(CHECK_CHAIN_FILE) : ""}]

set passed 0
set failed 0
proc report {verdict check text} {
  global passed failed
  if {$verdict eq "PASS"} {
    incr passed
  } elseif {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%-5s %-12s %s" $verdict $check $text]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the level's rules
# Macro orientations, grid layers, the channel limit and the die's aspect come
# from the specification's floorplan, the top routing layer and the frozen
# outline's bounds from the level's locked limits.
set rail_layer Metal1
switch $level {
  aurochs_fb {
    set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist fb_gather}
    set macro_count 8
    set grid_layers {TopMetal1 TopMetal2}
    set supply_pin_layers {TopMetal1 TopMetal2}
    set aspect_range {1.45 1.55}
    set channel_limit 30
  }
  fb_gather {
    set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
    set macro_count 4
    set grid_layers {Metal5 TopMetal1}
    set supply_pin_layers {TopMetal1}
    set aspect_range {}
  }
  default {
    error "CHECK_LEVEL must be aurochs_fb or fb_gather, not $level"
  }
}

# Read the locked limits
# Each [[goal]] table is kept as a dict of its keys, quotes taken off.
if {[info exists ::env(CHECK_LIMITS)]} {
  set limits_file $::env(CHECK_LIMITS)
} else {
  set limits_file [file join [file dirname [info script]] .. signoff $level.limits.toml]
}
set routing_limit ""
set goals {}
set table ""
set limits [open $limits_file]
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*\[\[?\s*([A-Za-z_.]+)\s*\]} $line -> table]} {
    if {$table eq "goal"} {
      lappend goals [dict create]
    }
    continue
  }
  if {![regexp {^\s*([A-Za-z_0-9]+)\s*=\s*("[^"]*"|[^#]*?)\s*(#.*)?$} $line -> key value]} {
    continue
  }
  set value [string trim $value \"]
  if {$table eq "routing" && $key eq "top_layer"} {
    set routing_limit $value
  } elseif {$table eq "goal"} {
    lset goals end [dict replace [lindex $goals end] $key $value]
  }
}
close $limits
if {$routing_limit eq ""} {
  error "$limits_file gives no top_layer"
}

# Find the bounds of the die area goal
set area_bounds {}
set bounds_fault ""
foreach goal $goals {
  if {[dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2"} {
    foreach bound {min max} {
      set value [expr {[dict exists $goal $bound] ? [string map {_ ""} [dict get $goal $bound]] : ""}]
      if {![string is double -strict $value]} {
        set bounds_fault "the die_area_um2 goal of $limits_file has no numeric $bound"
      }
      lappend area_bounds $value
    }
  }
}
if {[llength $area_bounds] == 0} {
  set bounds_fault "$limits_file has no die_area_um2 goal"
} elseif {[llength $area_bounds] != 2} {
  set bounds_fault "$limits_file has more than one die_area_um2 goal"
}

# Read the flow settings
# Only plain assignments are taken; a value that refers to another variable
# is left out and reported where a check needs it.
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    if {![string match {*$(*} $value] && ![dict exists $settings $name]} {
      dict set settings $name $value
    }
  }
}
close $config
proc setting {name {fallback ""}} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return $fallback
}
puts "Checking $level in $def_file against $config_file"

# Read the layout
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Check the routing layers
set top_setting [setting MAX_ROUTING_LAYER]
set top_layer [$tech findLayer $top_setting]
set limit_layer [$tech findLayer $routing_limit]
if {$top_layer eq "NULL"} {
  report FAIL layers "MAX_ROUTING_LAYER '$top_setting' is no routing layer"
} elseif {[$top_layer getRoutingLevel] > [$limit_layer getRoutingLevel]} {
  report FAIL layers "signals may route on $top_setting, above the limit $routing_limit"
} else {
  report PASS layers "signals route up to $top_setting, limit $routing_limit"
}

# Check the supply grid's layers
# Rails are followpins, and every other special wire is a strap, except a
# DRCFILL patch of 10 um or less, which only widens a via landing.
if {!$need_grid} {
  report NOTE grid "supply layers unchecked (CHECK_GRID=1 checks them)"
} else {
  # Sort the special wires into rails and straps, and find the supply pins
  set patch_limit [expr {10 * [$block getDbUnitsPerMicron]}]
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend block_boxes [$inst getBBox]
    }
  }
  set rails [dict create]
  set straps [dict create]
  set over_macros [dict create]
  set strap_nets [dict create]
  set pin_layers [dict create]
  set supply_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    lappend supply_nets [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set shape [$box getWireShapeType]
        if {$shape eq "FOLLOWPIN"} {
          dict incr rails $layer
          continue
        }
        if {$shape eq "DRCFILL" && max([$box getDX], [$box getDY]) <= $patch_limit} {
          continue
        }
        dict incr straps $layer
        dict set strap_nets $layer [$net getName] 1
        foreach macro_box $block_boxes {
          if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]
              && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
            dict incr over_macros $layer
            break
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }

  # Judge the layers against the level's plan
  set wrong {}
  if {[llength $supply_nets] == 0 || [dict size $straps] == 0} {
    lappend wrong "no supply grid"
  }
  dict for {layer count} $rails {
    if {$layer ne $rail_layer} {
      lappend wrong "$count rails on $layer"
    }
  }
  dict for {layer count} $straps {
    if {$layer ni $grid_layers} {
      set over [expr {[dict exists $over_macros $layer] ? [dict get $over_macros $layer] : 0}]
      lappend wrong "$count straps on $layer ($over over macros)"
    }
  }
  foreach layer $grid_layers {
    foreach net_name $supply_nets {
      if {![dict exists $strap_nets $layer $net_name]} {
        lappend wrong "no $net_name strap on $layer"
      }
    }
  }
  if {[dict size $pin_layers] == 0} {
    lappend wrong "no supply pins"
  }
  dict for {layer count} $pin_layers {
    if {$layer ni $supply_pin_layers} {
      lappend wrong "$count supply pin shapes on $layer"
    }
  }
  set strap_text [join [lmap layer [lsort [dict keys $straps]] {format "%s (%d)" $layer [dict get $straps $layer]}] {, }]
  set text "rails on [join [dict keys $rails] {, }], straps on $strap_text, supply pins on [join [dict keys $pin_layers] {, }]"
  if {[llength $wrong] > 0} {
    report FAIL grid "[join $wrong {; }]; expected straps on [join $grid_layers { and }] only"
  } else {
    report PASS grid $text
  }
}

# Sort the instances into macros and cells
# Fill, well taps and end caps are no cells here, as in the synthesized area
# that the outline was derived from.
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend cells $inst
  }
}

# Check the outline against the frozen one
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
set text [format "%.2f x %.2f um, %.0f um2" $die_width $die_height $die_area]
if {$bounds_fault ne ""} {
  report FAIL outline "$text, no bounds to hold it to: $bounds_fault"
} else {
  lassign $area_bounds area_min area_max
  set text [format "%s, frozen outline %.0f to %.0f um2" $text $area_min $area_max]
  if {$die_area >= $area_min && $die_area <= $area_max} {
    report PASS outline $text
  } elseif {$freeze} {
    report FAIL outline "$text, off the frozen outline"
  } else {
    report NOTE outline "$text, off the frozen outline (fails only at freeze)"
  }
}

# Check the die's aspect
if {[llength $aspect_range] == 2} {
  lassign $aspect_range aspect_min aspect_max
  set aspect [expr {$die_height > 0 ? $die_width / $die_height : 0}]
  set text [format "%.3f:1, frozen range %.2f to %.2f" $aspect $aspect_min $aspect_max]
  if {$aspect >= $aspect_min && $aspect <= $aspect_max} {
    report PASS aspect $text
  } elseif {$freeze} {
    report FAIL aspect "$text, off the frozen outline"
  } else {
    report NOTE aspect "$text, off the frozen outline (fails only at freeze)"
  }
}

# Report utilization as the plan counts it
# At the top the partitions are no macros of its own, so their outlines are
# taken off the die.
set macro_area 0.0
set partition_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] getName] eq "fb_gather"} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set macro_area [expr {$macro_area + $area}]
  }
}
set share [expr {$die_area - $partition_area}]
if {$share <= 0} {
  report FAIL utilization [format "the partitions take %.0f um2 of a die of %.0f um2" $partition_area $die_area]
} elseif {$level eq "aurochs_fb"} {
  report NOTE utilization [format "%.1f%% of the top's share: %.0f um2 of cells and %.0f um2 of warp macros in %.0f um2, the die less %.0f um2 of partition outlines" \
    [expr {100.0 * ($cell_area + $macro_area) / $share}] $cell_area $macro_area $share $partition_area]
} else {
  report NOTE utilization [format "%.1f%% of the outline: %.0f um2 of cells and %.0f um2 of macros in %.0f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / $share}] $cell_area $macro_area $share]
}

# Check macro count and orientation
set wrong {}
set counted 0
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$master_name ni $macro_masters} {
    lappend wrong "$name is an unplanned $master_name"
    continue
  }
  incr counted
  switch -glob $master_name {
    RM_IHPSG13_1P_512x64* {
      set allowed {R90 R270 MXR90 MYR90}
    }
    RM_IHPSG13_1P_256x32* {
      set allowed {R0 MX}
    }
    fb_gather {
      set allowed [dict get {u_gather0 MX u_gather1 R0 u_gather2 MY u_gather3 R180} \
        [expr {[regexp {u_gather[0-3]$} $name partition] ? $partition : "u_gather0"}]]
      if {![regexp {u_gather[0-3]$} $name]} {
        lappend wrong "$name is no planned partition instance"
      }
    }
  }
  if {$orient ni $allowed} {
    lappend wrong "$name is $orient, expected [join $allowed { or }]"
  }
}
if {$counted != $macro_count} {
  lappend wrong "$counted macros, expected $macro_count"
}
if {[llength $wrong] > 0} {
  report FAIL orientation [join $wrong "; "]
} else {
  report PASS orientation "$counted macros as planned"
}

# Check the keep-out round each macro
# A placement blockage or halo must reach at least 1 um past every edge, and
# no cell may overlap the macro or that margin.
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set covered 0
  set halo [$inst getHalo]
  if {$halo ne "NULL" && [$halo xMin] >= $margin && [$halo yMin] >= $margin
      && [$halo xMax] >= $margin && [$halo yMax] >= $margin} {
    set covered 1
  }
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= $x0 && [$keep yMin] <= $y0 && [$keep xMax] >= $x1 && [$keep yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend wrong "[$inst getName] has no keep-out"
    continue
  }
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend wrong "[$cell getName] sits in the keep-out of [$inst getName]"
      break
    }
  }
}
if {[llength $wrong] > 0} {
  report FAIL keep-out [join $wrong "; "]
} else {
  report PASS keep-out "every macro has a keep-out of 1 um or more, free of cells"
}

# Find the edge that a port lies on
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Check the pin edges and the formatter's order
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set wrong {}
if {$level eq "aurochs_fb"} {
  set frame [port_bits {frame_data\[*\]}]
  set south [concat [lrange $frame 0 127] frame_valid frame_ready clk rst_n stage_step \
    [port_bits {in_data\[*\]}] in_valid in_ready [lrange $frame 128 end]]
  set strip_bottom [$die yMin]
  set strip_top [$die yMax]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fb_gather"} {
      set box [$inst getBBox]
      if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
        set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
      } else {
        set strip_top [expr {min($strip_top, [$box yMin])}]
      }
    }
  }
  set last_x -1
  set last_name ""
  foreach name $south {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend wrong "no port $name"
      continue
    }
    if {[port_edge $bterm] ne "south"} {
      lappend wrong "$name is on the [port_edge $bterm] edge, expected south"
    }
    set x [[$bterm getBBox] xMin]
    if {$x <= $last_x} {
      lappend wrong "$name lies west of $last_name"
    }
    set last_x $x
    set last_name $name
  }
  foreach name $signal_ports {
    if {$name in $south} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {[port_edge $bterm] ne "west"} {
      lappend wrong "$name is on the [port_edge $bterm] edge, expected west"
    } elseif {[[$bterm getBBox] yMin] < $strip_bottom || [[$bterm getBBox] yMax] > $strip_top} {
      lappend wrong "$name lies beside a partition, off the strip between the rows"
    }
  }
  set text "[llength $south] formatter pins south in order, [expr {[llength $signal_ports] - [llength $south]}] test and scan pins west"
} else {
  foreach name $signal_ports {
    set bterm [$block findBTerm $name]
    if {[port_edge $bterm] ne "south"} {
      lappend wrong "$name is on the [port_edge $bterm] edge, expected south"
    }
  }
  set text "[llength $signal_ports] pins on the south edge"
}
if {[llength $wrong] > 0} {
  report FAIL pins "[llength $wrong] faults: [join [lrange $wrong 0 9] {; }]"
} else {
  report PASS pins $text
}

# Check the channels and the slices over their frame pins
if {$level eq "aurochs_fb"} {
  set limit $channel_limit
  set boxes {}
  foreach partition {u_gather0 u_gather1 u_gather2 u_gather3} {
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      report FAIL channels "no $partition"
      set boxes {}
      break
    }
    dict set boxes $partition [$inst getBBox]
  }
  if {[dict size $boxes] == 4} {
    set gaps {}
    foreach {west east} {u_gather0 u_gather3 u_gather1 u_gather2} {
      lappend gaps [microns [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
    }
    set text "[join [lmap gap $gaps {format %.2f $gap}] {, }] um, limit $limit um"
    if {[tcl::mathfunc::max {*}$gaps] > $limit || [tcl::mathfunc::min {*}$gaps] <= 0} {
      report FAIL channels $text
    } else {
      report PASS channels $text
    }

    # Each column's slice pins must overlap its half of the frame pins
    # The two partitions of a column stand at one x, so both slices lie over
    # the column's 128 frame pins.
    set wrong {}
    foreach column {{u_gather0 u_gather1} {u_gather3 u_gather2}} half {0 1} {
      set xs {}
      foreach partition $column {
        foreach iterm [[$block findInst $partition] getITerms] {
          if {[string match slice_data* [[$iterm getMTerm] getName]]} {
            set pin_box [$iterm getBBox]
            lappend xs [$pin_box xMin] [$pin_box xMax]
          }
        }
      }
      set frame_xs {}
      for {set bit [expr {128 * $half}]} {$bit < 128 * ($half + 1)} {incr bit} {
        set bterm [$block findBTerm "frame_data\[$bit\]"]
        if {$bterm ne "NULL"} {
          lappend frame_xs [[$bterm getBBox] xMin]
        }
      }
      if {[llength $xs] == 0 || [llength $frame_xs] == 0} {
        lappend wrong "[join $column { and }] have no slice or frame pins"
        continue
      }
      set slice_x0 [tcl::mathfunc::min {*}$xs]
      set slice_x1 [tcl::mathfunc::max {*}$xs]
      set frame_x0 [tcl::mathfunc::min {*}$frame_xs]
      set frame_x1 [tcl::mathfunc::max {*}$frame_xs]
      if {$slice_x1 < $frame_x0 || $slice_x0 > $frame_x1} {
        lappend wrong [format "%s slices at %.0f-%.0f um, their frame pins at %.0f-%.0f um" [join $column { and }] \
          [microns $slice_x0] [microns $slice_x1] [microns $frame_x0] [microns $frame_x1]]
      }
    }
    if {[llength $wrong] > 0} {
      report FAIL slices [join $wrong "; "]
    } else {
      report PASS slices "each column's slice pins lie over its frame pins"
    }
  }
}

# Follow a net through buffers and inverters to its scan loads
# Returns the scan flops whose SCD pin it reaches, the ports and the
# partition pins that it reaches.
proc scan_loads {net} {
  set flops {}
  set ends {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      if {$current in $seen} {
        continue
      }
      lappend seen $current
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ends [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend ends "[$inst getName]/$pin"
        } elseif {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
          lappend flops $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list $flops $ends]
}

# Trace every scan chain of the level
# At the top, chains 7 to 0 are its own and chain 8p+8+k passes through
# u_gather<p> as that partition's chain k.
set chain_count [setting SCAN_CHAINS 8]
set lengths {}
set open_chains 0
set wrong {}
set on_chains 0
set chain_lines {}
set chain_ends {}
foreach name [port_bits {scan_in\[*\]}] {
  regexp {\[([0-9]+)\]} $name -> index
  set net [[$block findBTerm $name] getNet]
  if {$level eq "aurochs_fb" && $index >= 8} {
    set partition "u_gather[expr {($index - 8) / 8}]"
    set expected "$partition/scan_in\[[expr {($index - 8) % 8}]\]"
    set faults_before [llength $wrong]
    lassign [scan_loads $net] flops ends
    if {$expected ni $ends} {
      lappend wrong "$name does not reach $expected"
    }
    set partition_out [[$block findInst $partition] findITerm "scan_out\[[expr {($index - 8) % 8}]\]"]
    set out_net [expr {$partition_out eq "NULL" ? "NULL" : [$partition_out getNet]}]
    if {$out_net eq "NULL" || "scan_out\[$index\]" ni [lindex [scan_loads $out_net] 1]} {
      lappend wrong "$partition does not return chain $index to scan_out\[$index\]"
    }
    if {[llength $wrong] == $faults_before} {
      lappend chain_lines "chain $index through $partition [expr {($index - 8) % 8}]"
    }
    continue
  }
  set length 0
  set ends {}
  set visited {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] flops ends
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1} {
      lappend wrong "chain $index forks into [llength $flops] flops"
      break
    }
    set flop [lindex $flops 0]
    if {$flop in $visited} {
      lappend wrong "chain $index loops at [$flop getName]"
      break
    }
    lappend visited $flop
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  incr on_chains $length
  if {$length == 0} {
    incr open_chains
  } elseif {"scan_out\[$index\]" ni $ends} {
    lappend wrong "chain $index of $length flops does not end at scan_out\[$index\]"
  } else {
    lappend chain_ends [lindex $visited end]
  }
  lappend lengths $length
  lappend chain_lines [string trim "chain $index $length [expr {$length > 0 ? [[lindex $visited end] getName] : ""}]"]
}
set scan_flops 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $lengths] != $chain_count} {
  lappend wrong "[llength $lengths] chains, expected $chain_count"
}
if {[llength $lengths] == 0} {
  report FAIL scan "no scan chain of this level: [join $wrong {; }]"
} elseif {$open_chains == [llength $lengths] && [llength $wrong] == 0} {
  if {$need_scan} {
    report FAIL scan "[llength $lengths] chains, none stitched"
  } else {
    report NOTE scan "[llength $lengths] chains, not stitched yet, so lengths are unchecked"
  }
} else {
  if {$open_chains > 0} {
    lappend wrong "$open_chains chains are empty"
  }
  if {$on_chains != $scan_flops} {
    lappend wrong "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > 0 && $longest - $shortest > 0.10 * $longest} {
    lappend wrong "lengths $shortest to $longest differ by more than 10%"
  }
  if {[llength $wrong] > 0} {
    report FAIL scan [join $wrong "; "]
  } else {
    report PASS scan "[llength $lengths] chains of $shortest to $longest flops"
  }
}

# Write the chain lengths for the spread over the whole block
if {$chain_file ne ""} {
  set out [open $chain_file w]
  puts $out "# $level chains traced in $def_file"
  puts $out [join $chain_lines \n]
  close $out
}

# Check that no chain ends on a synchronizer's first stage
# The first stage of every two-flop synchronizer is its register stage1.
set first_stage_pattern {*_sync.stage1*}
set first_stages 0
foreach inst $cells {
  if {[string match $first_stage_pattern [$inst getName]]} {
    incr first_stages
  }
}
set wrong {}
foreach flop $chain_ends {
  if {[string match $first_stage_pattern [$flop getName]]} {
    lappend wrong "a chain ends on [$flop getName]"
  }
}
if {[llength $chain_ends] == 0} {
  set verdict [expr {$need_scan ? "FAIL" : "NOTE"}]
  report $verdict chain-ends "no stitched chain ends at its scan_out"
} elseif {[llength $wrong] > 0} {
  report FAIL chain-ends "[join $wrong {; }]"
} else {
  report PASS chain-ends "[llength $chain_ends] chain ends, none of them one of the $first_stages synchronizer first stages"
}

# Summary
puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
