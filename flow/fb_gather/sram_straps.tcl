# Metal5 straps over the turned macros

# Lay a Metal5 strap along every few supply pins of each macro
# Turned a quarter, a macro's Metal4 supply pins run east to west, the same
# way as Metal5, so a strap lies on top of a pin and is joined to it by vias
# over its whole length. The TopMetal1 straps already drop onto the pins where
# they cross them. Only every fourth pair of pins gets a strap, because Metal5
# is the only signal layer over the macros.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set via4 [$tech findLayer Via4]

# Build a two-cut via for the wide pins
# The Metal4 supply pins are wider than 1.4 um, where the rules want at least
# two cuts in each via.
set via [odb::dbVia_create $block Via4_pair]
odb::dbBox_create $via $metal4 [expr {round(-0.30 * $dbu)}] [expr {round(-0.145 * $dbu)}] \
  [expr {round(0.30 * $dbu)}] [expr {round(0.145 * $dbu)}]
odb::dbBox_create $via $metal5 [expr {round(-0.395 * $dbu)}] [expr {round(-0.19 * $dbu)}] \
  [expr {round(0.395 * $dbu)}] [expr {round(0.19 * $dbu)}]
foreach centre {-0.205 0.205} {
  odb::dbBox_create $via $via4 [expr {round(($centre - 0.095) * $dbu)}] [expr {round(-0.095 * $dbu)}] \
    [expr {round(($centre + 0.095) * $dbu)}] [expr {round(0.095 * $dbu)}]
}

# Find where the grid's stacked vias already land on the macros
# A strap's own vias keep 2 um clear of them, for cut spacing.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}
proc over_macro {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set ::stacked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getTechVia] ne "NULL" && [string match *Via4* [[$sbox getTechVia] getName]]} {
        if {[over_macro [$sbox xMin] [$sbox yMin]]} {
          lappend ::stacked [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } elseif {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
        foreach box [[$sbox getBlockVia] getBoxes] {
          if {[$box getTechLayer] eq $via4 && [over_macro [$sbox xMin] [$sbox yMin]]} {
            lappend ::stacked [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            break
          }
        }
      }
    }
  }
}
set ::clearance [expr {round(2.0 * $dbu)}]
proc near_stacked {x y} {
  foreach box $::stacked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::clearance && $x < $x1 + $::clearance && $y > $y0 - $::clearance && $y < $y1 + $::clearance} {
      return 1
    }
  }
  return 0
}
set pair_step $::env(FB_SRAM_STRAP_EVERY)
set via_pitch [expr {round(1.92 * $dbu)}]
set via_rows [expr {round(0.96 * $dbu)}]

# Map a point of the master onto the die for a turned instance
proc to_die {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  switch [$inst getOrient] {
    R90 {
      return [list [expr {[$box xMin] + [$master getHeight] - $y}] [expr {[$box yMin] + $x}]]
    }
    R270 {
      return [list [expr {[$box xMin] + $y}] [expr {[$box yMin] + [$master getWidth] - $x}]]
    }
    default {
      utl::error FLW 940 "[$inst getName] is not turned a quarter ([$inst getOrient])"
    }
  }
}

set strap_count 0
set via_count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    continue
  }

  # Collect the Metal4 pin shapes of VDD! and VSS!, in order along the master
  set pins {}
  foreach pin_name {VDD! VSS!} {
    set mterm [[$inst getMaster] findMTerm $pin_name]
    set net [[$inst findITerm $pin_name] getNet]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $metal4} {
          lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
        }
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]

  set index 0
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1 net
    set pick [expr {($index / 2) % $pair_step == 0}]
    incr index
    if {!$pick} {
      continue
    }
    lassign [to_die $inst $px0 $py0] x0 y0
    lassign [to_die $inst $px1 $py1] x1 y1
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]

    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $metal5 $left $bottom $right $top STRIPE
    incr strap_count

    # Three rows of two-cut vias, every 1.92 um along the strap
    set middle [expr {($bottom + $top) / 2}]
    for {set x [expr {$left + $via_pitch / 2}]} {$x < $right - $via_pitch / 4} {incr x $via_pitch} {
      foreach row {-1 0 1} {
        set y [expr {$middle + $row * $via_rows}]
        if {[near_stacked $x $y]} {
          continue
        }
        odb::dbSBox_create $wire $via $x $y STRIPE
        incr via_count
      }
    }
  }
}
puts "Macro straps: $strap_count Metal5 straps with $via_count vias onto the Metal4 pins"
