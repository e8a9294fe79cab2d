# Status clear ECO, clocks, resets and scan of the new registers

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Nets that carry a net's value through buffers and pairs of inverters
# The clock tree starts with inverters, so a copy counts only at an even
# number of them. Delay cells and clock gates end the search.
proc buffered_copies {net} {
  set copies [list $net]
  set seen [list $net]
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry current parity
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|clkbuf|inv)_\d+$} $master]} {
          continue
        }
        set flip [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $seen} {
            lappend seen [$out getNet]
            lappend next [list [$out getNet] $flip]
            if {$flip == 0} {
              lappend copies [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $copies
}

# Connect a pin to a net
# Tree nets are kept from repair by dont_touch, which also bars a new pin,
# so it is lifted for the connection only.
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# Take a pin onto the nearest copy of its net that feeds the same pin of other cells
# A new register's clock then hangs on a leaf of the tree among its
# neighbours, and its reset and scan enable on a nearby branch of their
# buffer trees, rather than on the root net. Where that branch already
# drives the library's fanout limit of 8 and split is set, a new buffer of
# the branch's own cell takes the nearest load off it and drives that load
# and the new pin, so the branch keeps 8 loads.
proc load_count {net} {
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}

proc hang_on_nearest {inst pin_name {split 0}} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 977 "[$inst getName] has no net on $pin_name to start from"
  }
  set here [location $inst]
  set best ""
  set best_load ""
  set best_distance ""
  foreach copy [buffered_copies $net] {
    if {!$split && [load_count $copy] >= 8 && [llength [$copy getBTerms]] == 0} {
      continue
    }
    foreach other [$copy getITerms] {
      if {[$other getInst] eq $inst || [[$other getMTerm] getName] ne $pin_name || ![$other isInputSignal]} {
        continue
      }
      set gap [distance $here [location [$other getInst]]]
      if {$best eq "" || $gap < $best_distance} {
        set best $copy
        set best_load $other
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 978 "No copy of [$net getName] feeds another $pin_name pin"
  }
  disconnect_pin $iterm
  lappend ::touched $net $best
  if {[load_count $best] < 8} {
    connect_pin $iterm $best
    puts [format "ECO %s/%s on %s, nearest other load %.1f um away" [$inst getName] $pin_name [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    return
  }

  # Split the branch
  set driver ""
  foreach other [$best getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set master [expr {$driver eq "" ? "sg13g2_buf_2" : [[$driver getMaster] getName]}]
  set name "eco_split[llength $::split_buffers]_[regsub -all {\W+} [$best getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  connect_pin [$buffer findITerm A] $best
  [$buffer findITerm X] connect $output
  disconnect_pin $best_load
  $best_load connect $output
  $iterm connect $output
  lassign $here x0 y0
  lassign [location [$best_load getInst]] x1 y1
  $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::split_buffers $buffer
  lappend ::touched $output
  puts [format "ECO %s/%s on new buffer %s (%s), which takes %s off %s, %.1f um away" [$inst getName] $pin_name \
    $name $master [[$best_load getInst] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Find the new registers
set new_registers {}
foreach name $::env(ECO_REGISTERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 979 "New register $name is not in the layout"
  }
  lappend new_registers $inst
}

# Hang the clocks and resets on their trees
# The scan flops' enable starts on the scan enable port.
set scan_enable [[$block findBTerm scan_en] getNet]
set split_buffers {}
foreach inst $new_registers {
  hang_on_nearest $inst CLK
  hang_on_nearest $inst RESET_B 1
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL"} {
    connect_pin $enable $scan_enable
    hang_on_nearest $inst SCE 1
  }
}

# Legalize the split buffers with every other cell locked
if {[llength $split_buffers] > 0} {
  set status {}
  foreach inst [$block getInsts] {
    if {$inst ni $split_buffers} {
      lappend status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst old} $status {
    $inst setPlacementStatus $old
  }
}

# Follow a net through buffers, inverters and delay cells to the scan input it reaches
proc next_scan_flop {net} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      if {$current in $seen} {
        continue
      }
      lappend seen $current
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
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
  return ""
}

# Trace the top's own chains from scan_in 0 to 7
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[set flop [next_scan_flop $net]] ne ""} {
      if {$flop in $flops} {
        utl::error FLW 980 "Chain $index loops at [$flop getName]"
      }
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# Stitch each new clk register in front of the nearest flop on the chains
# The new register takes that flop's scan input and feeds it from its own Q,
# so the chain keeps its order, its hold cells and its end. A chain that
# would then be more than 10% longer than the shortest is passed over.
set chains [trace_chains]
set before {}
foreach chain $chains {
  lappend before [llength $chain]
}
puts "ECO chains before: $before"
foreach inst $new_registers {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set here [location $inst]
  set best_chain -1
  set best_flop ""
  set best_distance ""
  set index -1
  foreach chain $chains {
    incr index
    if {[llength $chain] + 1 > 1.1 * $shortest} {
      continue
    }
    foreach flop $chain {
      set gap [distance $here [location $flop]]
      if {$best_flop eq "" || $gap < $best_distance} {
        set best_chain $index
        set best_flop $flop
        set best_distance $gap
      }
    }
  }
  set scan_input [$best_flop findITerm SCD]
  set feed [$scan_input getNet]
  disconnect_pin $scan_input
  connect_pin [$inst findITerm SCD] $feed
  connect_pin $scan_input [[$inst findITerm Q] getNet]
  lappend touched $feed [[$inst findITerm Q] getNet]
  set chain [lindex $chains $best_chain]
  set at [lsearch $chain $best_flop]
  lset chains $best_chain [linsert $chain $at $inst]
  puts [format "ECO scan: %s joins chain %d before %s (%.1f um away), chain now %d flops" [$inst getName] \
    $best_chain [$best_flop getName] [expr {$best_distance / double($dbu)}] [llength [lindex $chains $best_chain]]]
}

# Check the chains as traced again, and write their report
set after {}
set report [open $::env(CHAIN_REPORT) w]
puts $report [format "%-8s %6s  %-40s %s" chain flops first last]
set index 0
foreach chain [trace_chains] {
  lappend after [llength $chain]
  puts $report [format "%-8d %6d  %-40s %s" $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "ECO chains after: $after"
set expected 0
foreach count $before {
  incr expected $count
}
foreach inst $new_registers {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr expected
  }
}
if {[tcl::mathop::+ {*}$after] != $expected} {
  utl::error FLW 981 "Chains hold [tcl::mathop::+ {*}$after] flops after stitching, expected $expected"
}

# Append the nets whose pins changed to the list for routing
set list [open $::env(TOUCHED_NETS) a]
foreach net [lsort -unique $touched] {
  puts $list [$net getName]
}
close $list

write_db $::env(ODB_OUT)
