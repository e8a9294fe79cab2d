# Pin placement helpers

# Return the block's signal ports whose names match a pattern, in bit order
proc ports_matching {pattern} {
  set matches {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern $name]} {
      lappend matches $name
    }
  }
  return [lsort -dictionary $matches]
}

# Spread ports evenly along one edge of the die, in the given order
# The south and north edges run west to east, the west and east edges
# south to north. Positions are snapped to the layer's track pitch.
proc spread_ports {edge layer names margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu)}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]

  if {$edge in {south north}} {
    set start [expr {$x0 + $margin}]
    set span [expr {$x1 - $x0 - 2 * $margin}]
  } else {
    set start [expr {$y0 + $margin}]
    set span [expr {$y1 - $y0 - 2 * $margin}]
  }
  set count [llength $names]
  set step [expr {$span / max(1, $count - 1)}]
  if {$step < 2 * $pitch} {
    utl::error FLW 901 "[llength $names] pins do not fit on the $edge edge"
  }

  set index 0
  foreach name $names {
    set along [expr {round(($start + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along $y0] }
      north { set location [list $along $y1] }
      west { set location [list $x0 $along] }
      east { set location [list $x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
  puts "Placed $count pins on the $edge edge, [format %.2f $step] um apart"
}

# Return port names with each bus kept whole, buses ordered by the mean x of
# the cells that they connect to
proc order_by_loads {names} {
  set block [ord::get_db_block]
  set buses {}
  foreach name $names {
    set bus [regsub {\[[0-9]+\]$} $name ""]
    if {![info exists total($bus)]} {
      lappend buses $bus
      set total($bus) 0.0
      set count($bus) 0
    }
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      set total($bus) [expr {$total($bus) + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count($bus)
    }
  }

  set centres {}
  foreach bus $buses {
    lappend centres [list $bus [expr {$count($bus) > 0 ? $total($bus) / $count($bus) : 0.0}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $centres] {
    set bus [lindex $entry 0]
    foreach name $names {
      if {[regsub {\[[0-9]+\]$} $name ""] eq $bus} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}
