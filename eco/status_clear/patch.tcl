# Status clear ECO, changed cones into the routed top

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CONES_TCL)

# Resolve a net of the patch in the layout
# A new net is made on first use. A release net, a port and a register pin
# must exist, because the cones were matched against the release's netlist.
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        incr ::new_nets
      }
      return $net
    }
    net {
      set net [$block findNet $name]
    }
    port {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]

      # Take an input from its port buffer's output
      # The port's own net runs from the die's edge to that buffer, and a
      # new load on it would reroute it across the partitions.
      if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} $master]} {
            set net [[[$iterm getInst] findITerm X] getNet]
            break
          }
        }
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 971 "Patch names $name, which the layout does not hold"
      }
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
        set net [odb::dbNet_create $block "eco_[regsub -all {\W+} $name _]_$pin"]
        $iterm connect $net
        incr ::new_nets
      }
    }
    default {
      utl::error FLW 972 "Patch reference $reference is of no known kind"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 973 "Patch reference $reference has no net in the layout"
  }
  return $net
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 974 "No cell $name in the libraries"
  }
  return $master
}

set new_nets 0
set touched {}

# Add the new registers
# Registers on clk take the scan twin, as the flow's swap gives every clk
# flop; the one on tck stays plain like the rest of the test port. The scan
# pins are tied off here and joined to the chains after placement.
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master source connections
  set clock_port ""
  foreach connection $connections {
    lassign $connection pin reference
    if {$pin eq "CLK" && [lindex $reference 0] eq "port"} {
      set clock_port [lindex $reference 1]
    }
  }
  if {$clock_port eq "clk" && [dict exists $twins $master]} {
    set master [dict get $twins $master]
  }
  set inst [odb::dbInst_create $block [master_of $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    if {[lindex $reference 0] eq "new"} {
      [$inst findITerm $pin] connect [patch_net $reference]
    }
  }
  lappend new_registers [list $inst $connections $clock_port]
  puts "ECO register $name ($master, clock $clock_port)"
}

# Add the gates of the new logic
set new_gates {}
foreach gate $eco_gates {
  lassign $gate name master connections
  set inst [odb::dbInst_create $block [master_of $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  lappend new_gates $inst
}

# Connect the new registers' inputs
foreach entry $new_registers {
  lassign $entry inst connections clock_port
  foreach connection $connections {
    lassign $connection pin reference
    if {[lindex $reference 0] ne "new"} {
      set net [patch_net $reference]
      [$inst findITerm $pin] connect $net
      lappend touched $net
    } else {
      lappend touched [[$inst findITerm $pin] getNet]
    }
  }
}

# Move every changed endpoint to its new logic
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "Changed register $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
  }
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
  lappend touched $net
}
puts "ECO patch: [llength $new_registers] registers, [llength $new_gates] gates, $new_nets nets added,\
  [llength $eco_endpoints] endpoints moved"

# Remove the logic that drives nothing now
# A cell goes when none of its outputs has a load, and its input nets are
# looked at again. Antenna diodes go with a net that keeps no driver.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set removed_masters {}
set frontier $touched
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[catch {$net getName}]} {
      continue
    }
    if {[net_loads $net] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set busy 0
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [net_loads [$out getNet]] > 0} {
          set busy 1
        }
      }
      if {$busy || [$master getType] ne "CORE" || [string match {*dfrbp*} [$master getName]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
          lappend touched [$pin getNet]
          if {[$pin isInputSignal]} {
            lappend next [$pin getNet]
          }
        }
      }
      lappend removed [$inst getName]
      dict incr removed_masters [$master getName]
      odb::dbInst_destroy $inst
    }
  }
  set frontier [lsort -unique $next]
}

# Drop the nets that are left without a driver or load
set removed_diodes 0
set removed_nets 0
foreach net [lsort -unique $touched] {
  if {[catch {$net getName}]} {
    continue
  }
  if {[net_loads $net] > 0} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {$driven} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed_diodes
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "ECO removed: [llength $removed] cells, $removed_diodes antenna diodes, $removed_nets nets"
foreach {master count} [lsort -stride 2 -index 0 $removed_masters] {
  puts [format "ECO removed %-22s %4d" $master $count]
}

# List the nets whose pins changed, for the route
set list [open $::env(TOUCHED_NETS) w]
foreach net [lsort -unique $touched] {
  if {![catch {$net getName} name]} {
    puts $list $name
  }
}
close $list

write_db $::env(ODB_OUT)
