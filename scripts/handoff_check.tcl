# Hand-off views in a fresh session

set handoff $::env(HANDOFF)
set step $::env(CHECK_STEP)
set levels {fb_gather aurochs_fb}
set top aurochs_fb
set partition fb_gather
set failures 0

# Run a read and fail on any error or warning that it prints
# A read can pass on a file that lacks a cell or pins, so each view is also
# checked for what it must hold.
proc read_clean {label args} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $args} message]
  set text [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[(?:ERROR|WARNING|CRITICAL)[^\]]*\].*$} $text]
  if {$status} {
    lappend faults $message
  }
  if {[llength $faults]} {
    puts "FAIL $label: [llength $faults] errors or warnings, first: [lindex $faults 0]"
    incr ::failures
    return 0
  }
  puts "read $label"
  return 1
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Give the cells that a SPEF connects and the netlist lacks, with their masters
proc foreign_cells {spef_file} {
  set input [open $spef_file r]
  set text [read $input]
  close $input
  set names {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set names *$index $name
  }
  set present {}
  foreach cell [get_cells *] {
    dict set present [get_full_name $cell] 1
  }
  set foreign {}
  foreach {line instance master} [regexp -all -inline -line {^\*I (\S+):\S+ .*\*D (\S+)} $text] {
    if {[dict exists $names $instance]} {
      set instance [dict get $names $instance]
    }
    set instance [regsub -all {\\(.)} $instance {\1}]
    if {![dict exists $present $instance]} {
      dict set foreign $instance $master
    }
  }
  return $foreign
}

# Read a SPEF, and fail on a driver left without parasitics
# The netlist leaves out the antenna diodes, which are physical cells, so the
# timer's warnings about them are taken, and their pin capacitance is not
# timed. Any other cell that the netlist lacks fails. The timer stops printing
# a message after 1000 of them, so the cells are found in the SPEF itself.
# Tie cells drive constants, which are not timed either.
proc read_parasitics {spef} {
  set diodes {}
  set others {}
  dict for {instance master} [foreign_cells $spef] {
    if {$master eq "sg13g2_antennanp"} {
      dict set diodes $instance 1
    } else {
      lappend others "$instance ($master)"
    }
  }
  if {[llength $others]} {
    fail "[file tail $spef]: [llength $others] cells are not in the netlist, first [lrange $others 0 4]"
    return
  }
  utl::redirectStringBegin
  set status [catch {read_spef $spef} message]
  set text [utl::redirectStringEnd]
  set faults [expr {$status ? [list $message] : {}}]
  set skipped 0
  foreach line [regexp -all -inline -line {^\[(?:ERROR|WARNING|CRITICAL)[^\]]*\].*$} $text] {
    if {[regexp {STA-16(?:48|50)\].* (?:instance|net) ([^:\s]+)\S* not found} $line -> name] && [dict exists $diodes $name]} {
      incr skipped
    } elseif {[regexp {STA-16(?:48|50)\] message limit} $line]} {
      incr skipped
    } else {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    fail "[file tail $spef]: [llength $faults] errors or warnings, first: [lindex $faults 0]"
    return
  }
  puts "read [file tail $spef], [dict size $diodes] antenna diodes not in the netlist ($skipped warnings)"
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set unannotated 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "none" && [string trim $line] ne "" && ![regexp {/L_(HI|LO)$} [string trim $line]]} {
      incr unannotated
    }
  }
  if {$unannotated} {
    fail "[file tail $spef]: $unannotated drivers have no parasitics"
  }
}

# Give a cell's signal pin names from its Liberty, bus bits only
proc liberty_pins {cell} {
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      lappend names [get_property $pin name]
    }
  }
  return [lsort $names]
}

# Open a level's saved database
# It is a session of its own, since a database holds one technology.
if {$step eq "database"} {
  set level $::env(LEVEL)
  read_clean $level.odb read_db $handoff/$level/$level.odb
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$level.odb holds no block $level"
  } else {
    puts "view $level.odb: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
  }
  if {$failures} {
    exit 1
  }
  puts "Hand-off database read without fault"
  exit 0
}

# Read the kit's LEFs, then the levels'
foreach lef $::env(KIT_LEFS) {
  read_clean [file tail $lef] read_lef $lef
}
set lef_pins {}
foreach level [expr {$step eq "views" ? $levels : $partition}] {
  set lef $handoff/$level/$level.lef
  if {![read_clean [file tail $lef] read_lef -library $lef]} {
    continue
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "[file tail $lef]: no macro $level"
    continue
  }
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend pins [$term getName]
    }
  }
  dict set lef_pins $level [lsort $pins]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "view %s.lef: %s %.2f x %.2f um, %d signal pins" $level [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength $pins]]
  if {[$master getType] ne "BLOCK" || [llength $pins] == 0} {
    fail "[file tail $lef]: $level is not a block with pins"
  }
}

if {$step eq "views"} {
  # Read each level's Liberty at each corner, against its LEF pins
  foreach level $levels {
    foreach corner {slow typ fast} {
      set lib $handoff/$level/lib/${level}_$corner.lib
      if {![read_clean [file tail $lib] read_liberty $lib]} {
        continue
      }
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {![llength $cell]} {
        fail "[file tail $lib]: no cell $level in library ${level}_$corner"
        continue
      }
      set pins [liberty_pins $cell]
      puts "view [file tail $lib]: cell $level, [llength $pins] pins"
      if {[dict exists $lef_pins $level] && $pins ne [dict get $lef_pins $level]} {
        fail "[file tail $lib]: pins differ from $level.lef"
      }
    }
  }
} elseif {$step eq "partition"} {
  # Link the partition netlist and read its parasitics at both corners
  foreach lib $::env(KIT_LIBS) {
    read_clean [file tail $lib] read_liberty $lib
  }
  read_clean $partition.v read_verilog $handoff/$partition/$partition.v
  read_clean "link $partition" link_design $partition
  puts "view $partition.v: [llength [get_cells *]] cells"
  foreach corner {slow fast} {
    read_parasitics $handoff/$partition/spef/${partition}_$corner.spef
  }
} elseif {$step eq "timing"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)

  # Read the kit's Liberty and the partition's timing model
  foreach lib $::env(KIT_LIBS) {
    read_clean [file tail $lib] read_liberty $lib
  }
  read_clean ${partition}_$corner.lib read_liberty $handoff/$partition/lib/${partition}_$corner.lib

  # Link the top with each partition instance as a box
  read_clean $top.v read_verilog $handoff/$top/$top.v
  read_clean "link $top" link_design $top
  set boxes [get_cells -quiet -filter "ref_name == $partition" *]
  puts "view $top.v: [llength [get_cells *]] cells, [llength $boxes] $partition boxes"
  if {[llength $boxes] != 4} {
    fail "$top.v: [llength $boxes] instances of $partition, not 4"
  }
  set spef $handoff/$top/spef/${top}_$corner.spef
  read_parasitics $spef

  # Read the mode's constraints on the built clock tree
  # The port budgets count from the mean clock arrival, which the SDC measures
  # only once it is told that the tree is built.
  set ::clock_tree_built 1
  read_clean $mode.sdc read_sdc $handoff/$top/sdc/$mode.sdc
  set_propagated_clock [all_clocks]
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # Read the parasitics again after the SDC
  # A load set after the SDC has asked for a clock arrival is otherwise timed
  # on the nets' earlier reduced models.
  read_parasitics $spef

  # Report the totals
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    fail "$mode $corner: no constrained path"
  }
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  puts [format "slack %s %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  if {!$failures} {
    set output [open $::env(SLACK_FILE) w]
    puts $output [join {mode corner setup_wns setup_tns hold_wns hold_tns} "\t"]
    puts $output [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    close $output
  }
} else {
  error "CHECK_STEP must be views, partition, database or timing, not $step"
}

if {$failures} {
  puts "FAIL $failures faults in the hand-off views"
  exit 1
}
puts "Hand-off views read without fault"
