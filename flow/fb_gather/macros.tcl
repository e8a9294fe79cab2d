# Strip buffer macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the four banks, bank 0 first
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 910 "Expected four strip buffer banks, found [llength $banks]"
}

# Turn each macro a quarter turn, pins facing its pair's band
# Standing up, a macro is as wide as the master is tall. Pair A (banks 0
# and 1) and pair B (banks 2 and 3) stand side by side at the east end, each
# with its pin band between its two macros:
#   logic | bank0 R90 > band < bank1 R270 | gap | bank2 R90 > band < bank3 R270
set master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [expr {[$master getHeight] / double($dbu)}]
set macro_height [expr {[$master getWidth] / double($dbu)}]
set band $::env(FB_BAND_WIDTH)
set gap $::env(FB_PAIR_GAP)
set site 0.48
set row 3.78

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set east [expr {$core_x1 - $::env(FB_EAST_MARGIN)}]
set x3 [expr {$east - $macro_width}]
set x2 [expr {$x3 - $band - $macro_width}]
set x1 [expr {$x2 - $gap - $macro_width}]
set x0 [expr {$x1 - $band - $macro_width}]
set y [snap [expr {$core_y1 - $::env(FB_NORTH_MARGIN) - $macro_height - $core_y0}] $row]
set y [expr {$core_y0 + $y}]

foreach name $banks x [list $x0 $x1 $x2 $x3] orient {R90 R270 R90 R270} {
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts "Placed $name at ($x, $y) $orient"
}

# Check that every macro's pins face its band
foreach name $banks side {east west east west} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {[$pin xMin] > $middle ? "east" : "west"}]
  if {$facing ne $side} {
    utl::error FLW 911 "$name has its pins on the $facing side, expected $side"
  }
}

# Record the bands between the placed macros
set bands {}
foreach {west_bank east_bank} $banks {
  set west_box [[$block findInst $west_bank] getBBox]
  set east_box [[$block findInst $east_bank] getBBox]
  lappend bands [list [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
    [expr {[$east_box xMin] / double($dbu)}] [expr {[$west_box yMax] / double($dbu)}]]
}
set macro_x0 [expr {[[[$block findInst [lindex $banks 0]] getBBox] xMin] / double($dbu)}]
puts "Pin bands: $bands"

# Keep cells off the gap between the pairs and the margins around the stack
# A halo round each macro keeps the legalizer's rows clear of its edges.
lassign $::env(MACRO_PLACE_HALO) halo
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set bx0 [expr {[$box xMin] / double($dbu) - $halo}]
  set by0 [expr {[$box yMin] / double($dbu) - $halo}]
  set bx1 [expr {[$box xMax] / double($dbu) + $halo}]
  set by1 [expr {[$box yMax] / double($dbu) + $halo}]
  create_blockage -region [list $bx0 $by0 $bx1 $by1]
}
set gap_x0 [expr {[[[$block findInst [lindex $banks 1]] getBBox] xMax] / double($dbu)}]
set gap_x1 [expr {[[[$block findInst [lindex $banks 2]] getBBox] xMin] / double($dbu)}]
create_blockage -region [list $gap_x0 $y $gap_x1 $core_y1]
create_blockage -region [list $macro_x0 [expr {$y + $macro_height}] $core_x1 $core_y1]
create_blockage -region [list $east $y $core_x1 $core_y1]

# Guide the macros' own registers into the bands
# Registers that load a macro input or capture a macro output, directly or
# through buffers, are the read-data, address and BIST registers. Each band
# is a region that holds them and the gates at their inputs. Note that the
# placer keeps every other cell out of a region that holds cells.
proc macro_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach n $frontier {
        foreach other [$n getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          set master_name [[$cell getMaster] getName]
          if {[[$cell getMaster] isBlock]} {
            continue
          }
          if {[[$cell getMaster] isSequential]} {
            lappend registers $cell
          } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
            foreach pin [$cell getITerms] {
              set pin_net [$pin getNet]
              if {$pin_net ne "NULL" && $pin_net ne $n && [$pin_net getSigType] eq "SIGNAL"} {
                lappend next $pin_net
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [lsort -unique $registers]
}

# Return the gates that feed only this register's D input, up to three deep
# These are the hold and select muxes in front of each register. Left outside
# the band, a mux reads the register's output and drives its input, so each
# bit crosses the band's south end twice.
proc input_gates {register} {
  set gates {}
  set iterm [$register findITerm D]
  if {$iterm eq "NULL"} {
    return $gates
  }
  set frontier [list [$iterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
      set master [$gate getMaster]
      if {[$master isBlock] || [$master isSequential] || [$gate getGroup] ne "NULL"} {
        continue
      }
      lappend gates $gate
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
          lappend next [$pin getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $gates]
}

set band_index 0
foreach band_box $bands pair [list [lrange $banks 0 1] [lrange $banks 2 3]] {
  lassign $band_box bx0 by0 bx1 by1
  set region [odb::dbRegion_create $block "pin_band_$band_index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
    [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  set group [odb::dbGroup_create $region "pin_band_$band_index"]
  set count 0
  foreach name $pair {
    foreach register [macro_registers [$block findInst $name]] {
      if {[$register getGroup] eq "NULL"} {
        $group addInst $register
        incr count
      }
    }
  }
  set gate_count 0
  foreach register [$group getInsts] {
    foreach gate [input_gates $register] {
      $group addInst $gate
      incr gate_count
    }
  }
  puts "Band $band_index holds $count registers of $pair and $gate_count gates at their inputs"
  incr band_index
}

# Leave the rows under the macro stack to routing
# They are the channel from the pins under the stack to the logic column.
# Left open, they take the strip stage, whose write data goes to both bands at
# each bit's own height and so climbs through the bands' south ends. From the
# logic column it runs east on Metal5 over the macros instead.
# The first two rows stay open for the port buffers, which stand at their pins.
set port_rows [expr {$core_y0 + 2 * $row}]
create_blockage -region [list [expr {$macro_x0 - $halo}] $port_rows $core_x1 [expr {$y - $halo}]]
puts "Rows under the macro stack left to routing, from x = [expr {$macro_x0 - $halo}] um and y = $port_rows um"
