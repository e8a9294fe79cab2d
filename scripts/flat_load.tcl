# Both levels as one design at one corner

# Read a setting, or take its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER slow]
set top aurochs_fb
set partition fb_gather
set partition_instances [setting PARTITION_INSTANCES "u_gather0 u_gather1 u_gather2 u_gather3"]
set top_netlist [setting TOP_NETLIST build/$top/final.v]
set top_spef [setting TOP_SPEF build/$top/final_$corner.spef]
set out_dir [setting OUT_DIR build/flat_timing/$corner]
file mkdir $out_dir
set_thread_count [setting THREADS 4]

# Apply the timer's own settings
# They hold the timer to sign-off's delay model (see tools/README.rst).
set timer_settings [setting TIMER_SETTINGS ""]
if {$timer_settings ne ""} {
  puts "Timer settings from $timer_settings"
  source $timer_settings
} else {
  puts "No timer settings given"
}

# Pick the partition's view
# The liberty view links each instance to the partition's timing model, as
# the top's own flow and sign-off see it, so that its boundary slack can be
# set against the netlist view's.
set partition_view [setting PARTITION_VIEW netlist]
if {$partition_view eq "netlist"} {
  set partition_netlist [setting PARTITION_NETLIST build/$partition/final.v]
  set partition_spef [setting PARTITION_SPEF build/$partition/final_$corner.spef]
  set parasitics "top [setting TOP_PARASITICS extracted], partition [setting PARTITION_PARASITICS extracted]"
  set inputs [list $top_netlist $partition_netlist $top_spef $partition_spef]
} elseif {$partition_view eq "liberty"} {
  set partition_lib [setting PARTITION_LIB build/$partition/abstract/${partition}_$corner.lib]
  set partition_netlist "timing model $partition_lib"
  set partition_spef "none, inside the timing model"
  set parasitics "top [setting TOP_PARASITICS extracted], partition model"
  set inputs [list $top_netlist $top_spef $partition_lib]
} else {
  error "PARTITION_VIEW must be netlist or liberty, not $partition_view"
}

# Check the inputs before the long steps
foreach file [concat $::env(LIB_FILES) $inputs] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read one corner's libraries
puts "Reading the $corner libraries"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Link the top with its partitions
# In the netlist view the partition netlist is read first and no partition
# Liberty is read, so every u_gather instance is linked to its gates rather
# than to a box.
if {$partition_view eq "netlist"} {
  puts "Linking $top with $partition as a module"
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -hier $top
} else {
  puts "Linking $top with $partition as its timing model"
  read_liberty $partition_lib
  read_verilog $top_netlist
  link_design $top
}
foreach instance $partition_instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition} {
    error "no $partition instance $instance in $top"
  }
  set inner [llength [get_cells -quiet $instance/*]]
  if {$partition_view eq "netlist" && $inner == 0} {
    error "$instance is linked as a box, not as the $partition netlist"
  }
  if {$partition_view eq "liberty" && $inner != 0} {
    error "$instance is linked as a netlist, not as the $partition timing model"
  }
}

# Read each level's parasitics
puts "Reading parasitics ($parasitics)"
read_spef $top_spef
if {$partition_view eq "netlist"} {
  foreach instance $partition_instances {
    read_spef -path $instance $partition_spef
  }
}

# Give the instances that a SPEF connects and the netlist lacks, with their cells
proc spef_foreign_instances {spef_file scope} {
  set input [open $spef_file r]
  set text [read $input]
  close $input
  set names {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set names *$index $name
  }
  set present {}
  set pattern [expr {$scope eq "" ? "*" : "$scope/*"}]
  foreach cell [get_cells -quiet $pattern] {
    dict set present [get_full_name $cell] 1
  }
  set foreign {}
  foreach {line instance master} [regexp -all -inline -line {^\*I (\S+):\S+ .*\*D (\S+)} $text] {
    if {[dict exists $names $instance]} {
      set instance [dict get $names $instance]
    }
    set instance [regsub -all {\\(.)} $instance {\1}]
    if {$scope ne ""} {
      set instance $scope/$instance
    }
    if {![dict exists $present $instance]} {
      dict set foreign $instance $master
    }
  }
  return $foreign
}

# Accept only antenna diodes among the connected cells that the netlist lacks
# The routed netlists leave out physical-only cells, so the diodes' pin
# capacitance is not timed.
set antenna_cells [setting ANTENNA_CELLS sg13g2_antennanp]
set diodes 0
set spef_scopes [list $top_spef "" 1]
if {$partition_view eq "netlist"} {
  lappend spef_scopes $partition_spef [lindex $partition_instances 0] [llength $partition_instances]
}
foreach {spef_file scope copies} $spef_scopes {
  set others {}
  dict for {instance master} [spef_foreign_instances $spef_file $scope] {
    if {$master in $antenna_cells} {
      incr diodes $copies
    } else {
      lappend others "$instance ($master)"
    }
  }
  if {[llength $others]} {
    error "$spef_file connects [llength $others] cells that the netlist lacks, first [lrange $others 0 9]"
  }
}
puts "Antenna diodes in the parasitics but not in the netlists: $diodes"

# Fail on drivers without parasitics
# Tie cells are left out, because their constant outputs are not timed.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
    set section partial
  } elseif {$section eq "none" && [string trim $line] ne ""} {
    set driver [string trim $line]
    if {![regexp {/L_(HI|LO)$} $driver]} {
      lappend unannotated $driver
    }
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers have no parasitics, first [lrange $unannotated 0 9]"
}
puts "Every driver but the tie cells has parasitics ($partial partly annotated)"

# Read one mode's constraints into a mode of its own
# A name that matches nothing is only a warning in the timer, so the
# constraints' output is scanned and such a warning stops the run.
proc read_mode_sdc {mode sdc_file} {
  if {![file readable $sdc_file]} {
    error "missing constraints $sdc_file"
  }
  set_mode $mode
  if {[llength [all_clocks]]} {
    error "mode $mode starts with clocks of another mode"
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  set status [catch {read_sdc $sdc_file} message]
  set text [utl::teeStringEnd]
  if {$status} {
    error "$sdc_file: $message"
  }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found.*$} $text]
  if {[llength $unmatched]} {
    error "$sdc_file names objects that do not exist: [join $unmatched {; }]"
  }
  if {![llength [all_clocks]]} {
    error "$sdc_file creates no clock"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "clock [get_name $clock] is not propagated in mode $mode"
    }
  }
}
