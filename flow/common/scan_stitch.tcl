# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set no_end_pattern [expr {[info exists ::env(SCAN_NO_END_PATTERN)] ? $::env(SCAN_NO_END_PATTERN) : "*stage1*"}]

# Place the cells once if the pins were fixed before this step
# The flow skips its first global placement when every pin is placed, but the
# chains are ordered by where the flops land.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 930 "Only $flop_count scan flops for $chain_count chains"
}

# Return the centre of a port's pin, or an empty list while it is unplaced
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    return {}
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the free flop nearest a point out of the pool
proc nearest_flop {pool_name point avoid} {
  upvar $pool_name pool
  lassign $point x y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $pool {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {($best < 0 || $distance < $best_distance) && ![string match $avoid [[lindex $flop 0] getName]]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    return {}
  }
  set flop [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $flop
}

# Give a snake through bands of rows, upwards or downwards
proc snake {flops upwards bucket} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $bucket}] $flop
  }
  set bands [lsort -integer [dict keys $rows]]
  if {!$upwards} {
    set bands [lreverse $bands]
  }
  set order {}
  set flip 0
  foreach band $bands {
    set sorted [lsort -integer -index 1 [dict get $rows $band]]
    if {$flip} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set flip [expr {!$flip}]
  }
  return $order
}

# Put each chain's first and last flop at its scan pins
# Ended in the far band of its strip, a chain's scan_out ran over a millimetre
# of the partition's wire on a loaded functional net before it reached the
# port, and flat timing missed setup there by 0.92 ns. The flops nearest the
# pins are taken first, so that only a scan link crosses the block.
set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set start {}
  set end {}
  set in_pin [pin_centre "scan_in\[$k\]"]
  set out_pin [pin_centre "scan_out\[$k\]"]
  if {[llength $out_pin]} {
    set end [nearest_flop flops $out_pin $no_end_pattern]
  }
  if {[llength $in_pin]} {
    set start [nearest_flop flops $in_pin ""]
  }
  if {![llength $in_pin] || ![llength $out_pin]} {
    puts "Scan stitch: the scan pins of chain $k are not placed, so its ends stay in its strip"
  }
  lappend ends [list $start $end $out_pin]
}
set pool_count [llength $flops]

# Cut the other flops into vertical strips of equal count, one chain each
# Within a strip the chain runs up through bands of rows in one half and down
# through the other, so that each link is short and both ends of the strip
# lie in its lowest band, next to pins on a south edge. The half nearer the
# scan_out pin comes last. Strip sizes differ by one flop at most.
set by_x [lsort -integer -index 1 $flops]
set bucket [expr {round(20.0 * $dbu)}]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {($k * $pool_count) / $chain_count}]
  set last [expr {(($k + 1) * $pool_count) / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  lassign [lindex $ends $k] start end out_pin

  set middle [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$middle - 1}]]
  set east [lrange $strip $middle end]
  if {[llength $out_pin] && [llength $west] && [llength $east]} {
    set split [lindex $strip $middle 1]
    if {[lindex $out_pin 0] < $split} {
      set order [concat [snake $east 1 $bucket] [snake $west 0 $bucket]]
    } else {
      set order [concat [snake $west 1 $bucket] [snake $east 0 $bucket]]
    }
  } else {
    set order [snake $strip 1 $bucket]
  }
  if {[llength $start]} {
    set order [linsert $order 0 $start]
  }
  if {[llength $end]} {
    lappend order $end
  }
  set order [lmap flop $order {lindex $flop 0}]

  # Keep a synchronizer's first stage off the end of the chain
  set length [llength $order]
  for {set back 1} {$back < $length} {incr back} {
    if {![string match $no_end_pattern [[lindex $order end] getName]]} {
      break
    }
    set order [linsert [lrange $order 0 end-1] end-$back [lindex $order end]]
  }
  if {[string match $no_end_pattern [[lindex $order end] getName]]} {
    utl::error FLW 931 "Chain $k can only end on a synchronizer's first stage"
  }
  lappend chains $order
}

# Return the net on an output pin, making one if the pin is open
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Take a net's drivers off it, removing tie cells that drive nothing else
proc clear_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set used 0
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# Join each chain to its ports
# The scan outputs are tied low in the RTL; each port is moved onto the net
# of its chain's last flop, and the tie cell goes.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s  %-40s %s" chain flops first last]
for {set k 0} {$k < $chain_count} {incr k} {
  set order [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 932 "No scan_in\[$k\] or scan_out\[$k\] port"
  }

  set source [$scan_in getNet]
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [output_net [$flop findITerm Q]]
  }

  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    clear_drivers $old
    $scan_out disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $source

  puts $report [format "%-6d %7d  %-40s %s" $k [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

set lengths [lmap chain $chains {llength $chain}]
puts "Scan stitch: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# Keep the placer's repairs off the high-fanout port nets
# Their trees are built by location after detailed placement; buffers and
# inverter pairs put in earlier would only be in the way.
if {[info exists ::env(FANOUT_TREE_PORTS)]} {
  foreach port $::env(FANOUT_TREE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}
