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
set via [$tech findVia Via4_s]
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

    # Three rows of single cuts, every 1.92 um along the strap
    set middle [expr {($bottom + $top) / 2}]
    for {set x [expr {$left + $via_pitch / 2}]} {$x < $right - $via_pitch / 4} {incr x $via_pitch} {
      foreach row {-1 0 1} {
        odb::dbSBox_create $wire $via $x [expr {$middle + $row * $via_rows}] STRIPE
        incr via_count
      }
    }
  }
}
puts "Macro straps: $strap_count Metal5 straps with $via_count vias onto the Metal4 pins"
