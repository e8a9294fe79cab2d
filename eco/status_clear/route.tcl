# Status clear ECO, route and repair of the changed nets

set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_HOOKS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Read the nets whose pins changed
set touched {}
set touched_names [dict create]
set list [open $::env(TOUCHED_NETS)]
foreach name [split [read $list] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched_names $name]} {
    lappend touched $net
    dict set touched_names $name 1
  }
}
close $list
puts "ECO route: [llength $touched] nets changed pins"

# Drop the length bound of the formatter nets that the change leaves alone
# The release routes its formatter wires first under a length bound that the
# database keeps. Those that miss it would otherwise be routed again here,
# though the change does not touch them.
set die_bottom [[$block getDieArea] yMin]
set unbounded 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[dict exists $touched_names [$net getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] == $die_bottom} {
        set_net_routing -reset [get_nets [$net getName]]
        incr unbounded
      }
    }
  }
}
puts "ECO route: length bound dropped on $unbounded formatter nets that the change leaves alone"

# Keep the release's own logic out of the repairs
# Every cell that the patch did not add and every net whose pins did not
# change gets dont_touch, so that repair buffers and resizes only the change.
# The tree nets' own dont_touch is kept and put back afterwards.
set registers [dict create]
foreach name $::env(ECO_REGISTERS) {
  dict set registers $name 1
}
set new_cells {}
set release_cells {}
set protected_cells {}
set protected_nets {}
foreach inst [$block getInsts] {
  if {[string match eco* [$inst getName]] || [dict exists $registers [$inst getName]]} {
    lappend new_cells $inst
    continue
  }
  lappend release_cells $inst
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend protected_cells $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend protected_nets $net
    dict set held_nets [$net getName] 1
  }
}
puts "ECO repair scope: [llength $new_cells] new cells, [llength $protected_cells] cells and\
  [llength $protected_nets] nets held"

# Name the cells that a repair adds after the change
# Their names then tell them from the release's repair cells.
proc name_repair_cells {known} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]] && ![string match eco* [$inst getName]]} {
      $inst rename "eco_[$inst getName]"
    }
  }
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Buffer and size the new logic before routing
# Synthesis leaves the clear and the load unbuffered, with up to 82 loads,
# and some new cones run from the ingest port's buffers to the counters at
# the strip's west end, more than 1 mm, where a gate of the smallest size
# cannot drive the wire in time.
set cells_before [llength [$block getInsts]]
set known [cell_names]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
name_repair_cells $known
set status {}
foreach inst $release_cells {
  lappend status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst old} $status {
  $inst setPlacementStatus $old
}
puts "ECO repair before routing: [expr {[llength [$block getInsts]] - $cells_before}] buffers added"

# Route the changed nets and the buffered ones
# Every other wire stays as signed off. A changed net loses its old wire, so
# that the router lays it afresh to its new pins.
global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $held_nets [$net getName]]} {
    continue
  }
  if {[dict exists $touched_names [$net getName]] || [$net getWire] eq "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
# The release's strip already ends over the router's derated capacity with
# free tracks on every edge, so the overflow is accepted rather than mended
# by rerouting the release's nets around it.
global_route -end_incremental -allow_congestion -congestion_iterations 0

# Have the release's routed nets give way last
# Routed among the rest, the changed nets had the detailed router move about
# 330 release nets beside them, and the rerouted count passed its goal.
proc release_routed_nets {block touched_names} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_names [$net getName]] && [$net getWire] ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
detailed_route -droute_end_iter 64 -verbose 0 -first_nets [release_routed_nets $block $touched_names]
puts "ECO route: $rerouted nets routed"

# Time the layout on extracted wires
proc report_slack {title} {
  eco_extract $::rules
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns" $title $setup $hold]
  return [list $setup $hold]
}
lassign [report_slack "routed"] setup hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair hold and setup of the change on extracted wires
# The release's cells, the tree buffers among them, are locked so that
# legalizing a new buffer moves none of them.
if {$hold < $::env(ECO_HOLD_MARGIN) || $setup < $::env(ECO_SETUP_MARGIN)} {
  set cells_before [llength [$block getInsts]]
  set known [cell_names]
  set status {}
  foreach inst $release_cells {
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  eco_repair_routed $rules $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_FILL_SHARE)
  foreach {inst old} $status {
    $inst setPlacementStatus $old
  }
  name_repair_cells $known
  lassign [report_slack "repaired"] setup hold
  puts "ECO repair after routing: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
}

# Lift the holds
foreach inst $protected_cells {
  $inst setDoNotTouch 0
}
foreach net $protected_nets {
  $net setDoNotTouch 0
}

# Mend antenna faults on the new wires
check_antennas
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  detailed_route -droute_end_iter 64 -verbose 0 -first_nets [release_routed_nets $block $touched_names]
  check_antennas
}

# Refill and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $::env(DRC_OUT)
report_slack "final"

# Write the patched layout
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $physical $::env(VERILOG_OUT)
write_sdc $::env(SDC_OUT)
