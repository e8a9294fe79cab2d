# Scan flop swap

# Swap every flop for its scan twin and tie its enable to scan_en
# This runs after the floorplan and before the power grid, since the
# platform's scan replacement crashes once the grid is built. Flops clocked
# from the test port's own clock stay plain, because they run every test.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set excluded_clocks [expr {[info exists ::env(SCAN_EXCLUDE_CLOCKS)] ? $::env(SCAN_EXCLUDE_CLOCKS) : "tck"}]

# Find the port net that clocks a pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set name [[$pin getMTerm] getName]
        if {$name in {A CLK}} {
          set next [$pin getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Replace a flop by a scan flop of the same name and connections
# The masters differ in their pins, so the instance is made anew.
proc swap_flop {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "No scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  if {[clock_root [$inst findITerm CLK]] in $excluded_clocks} {
    incr kept
    continue
  }
  set twin [$db findMaster [dict get $twins $master_name]]
  swap_flop $inst $twin $scan_enable
  incr swapped
}

# Report what is left unswapped
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
      && [$master getType] eq "CORE"} {
    incr plain
  }
}
puts "Scan swap: $swapped flops swapped, $kept on excluded clocks kept, $plain other sequential cells"
