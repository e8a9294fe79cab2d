# Timing ECO on the routed database

source [file join [file dirname [info script]] sram_clock.tcl]

# Read both corners and the routed layout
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
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set lead_target $::env(SRAM_CLOCK_EARLY)
set lead_tolerance $::sram_lead_tolerance

# Time the slow corner on sign-off's parasitics
# Sign-off extracts the routed DEF with the open extraction and takes its slow
# corner at ECO_SLOW_C_SCALE times the extracted capacitance. This tool's own
# extraction reads about 4% more capacitance and has no corner scale, and on
# it the top's SRAM leads came out 0.08 ns short of what sign-off's slow
# corner then measured, because the registers' deeper tree slows more with
# the capacitance than the SRAM trunk does. The lead is therefore set and
# reported on the layout as written out and extracted that way. The fast
# corner keeps this tool's extraction.
proc read_signoff_slow_parasitics {tag} {
  set dir [file dirname $::env(ODB_OUT)]
  set def $dir/lead_$tag.def
  set spef $dir/lead_$tag.spef
  set log $dir/lead_$tag.log
  write_def $def
  if {[catch {exec env DEF_FILE=$def SPEF_FILE=$spef LEF_FILES=$::env(ECO_LEF_FILES) \
        LIB_FILES=$::env(SLOW_LIB_FILES) CORNER=slow C_SCALE=$::env(ECO_SLOW_C_SCALE) \
        THREADS=$::env(NUM_CORES) PLATFORM_DIR=$::env(PLATFORM_DIR) PARASITICS=extracted \
        {*}$::env(ECO_EXTRACT_COMMAND) $::env(ECO_SPEF_SCRIPT) > $log 2>@1} message]} {
    utl::error FLW 965 "Extraction of $def for the slow corner failed ($message); see $log"
  }
  read_spef -corner slow $spef
  file delete $def
  puts "Slow corner timed on sign-off's parasitics ($spef)"
}

# Print the worst setup slack of the reads from some SRAMs
proc report_sram_reads {title srams} {
  foreach sram $srams {
    set path [lindex [find_timing_paths -from $sram -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      utl::error FLW 966 "No timed path from [get_full_name $sram]"
    }
    puts [format "%s: %s %.3f ns" $title [get_full_name $sram] [get_property $path slack]]
  }
}

# Time the routed layout as it stands
extract_parasitics -for_timing -ext_model_file $rules
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "ECO before: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
report_sram_clock "SRAM clock before the ECO, extracted (ns)" {slow fast}
read_signoff_slow_parasitics before
report_sram_clock "SRAM clock before the ECO, slow corner on sign-off's parasitics (ns)" {slow}
lassign [report_hold_cells "ECO before"] hold_cells_before pad_cells_before

# Set the SRAM clock lead on extracted wires
# The flow sets it on global route estimates, and extraction differs a little.
# A changed net is estimated from the placement until it is routed, so the
# lead is routed and measured again, up to three rounds.
remove_fillers
set pads_removed 0
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set_sram_clock_lead slow $lead_target $lead_tolerance $::sram_lead_cells $::sram_leaf_cells 1

  # Take out the SRAM input pads that hold at the set lead does not need
  # The hold repair padded them on estimated wires.
  if {$round == 0} {
    set pads_removed [remove_spare_sram_pads {slow fast} $::env(ECO_HOLD_MARGIN)]
  }

  # Route the changed nets and time them extracted
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  extract_parasitics -for_timing -ext_model_file $rules
  read_signoff_slow_parasitics round$round
  set deviation [lead_deviation [lindex [register_insertion slow] 1] slow $lead_target]
  puts [format "SRAM clock lead routed: farthest pin %.3f ns off %.3f ns" $deviation $lead_target]
  if {$deviation <= $lead_tolerance / 2.0} {
    break
  }
}

# Repair on extracted wires, then route what changed
# The fillers go back once the route is final. Sign-off takes the slow
# corner at 1.12 times the capacitance of the rules file's one model, which
# the extraction here does not give, and its extraction reads about 4% less
# capacitance than this one. A fill share of ECO_FILL_SHARE puts ten times
# that share on the wire capacitance of paths near the target, so that those
# paths are repaired with sign-off's wire load; the margins come on top.
#
# Where ECO_SRAM_READ_DERATE is set, the SRAMs' clock to output is lengthened
# by that derate for the repair alone, so that reads are repaired to more
# than the margin, and the constraints' own derates are set again after it.
set read_derate [expr {[info exists ::env(ECO_SRAM_READ_DERATE)] ? $::env(ECO_SRAM_READ_DERATE) : ""}]
if {$read_derate ne ""} {
  set srams [lmap pin [sram_clock_pins] {get_cells -of_objects $pin}]
  report_sram_reads "ECO SRAM reads before the repair, constraints' derates" $srams
  set_timing_derate -late -data -cell_delay $read_derate $srams
  report_sram_reads "ECO SRAM reads before the repair, clock to output derated by $read_derate" $srams
}
repair_routed_timing -extract_args [list -ext_model_file $rules] \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -fill_share $::env(ECO_FILL_SHARE)
if {$read_derate ne ""} {
  unset_timing_derate
  set sdc [open $::env(SDC_IN)]
  foreach line [split [read $sdc] \n] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
    }
  }
  close $sdc
  report_sram_reads "ECO SRAM reads after the repair, constraints' derates" $srams
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route again the nets of any violation left
# A spacing violation at a partition's pin strip can outlast the router's
# passes, where the wire leaves an antenna diode's pin off the partition
# pin's track and jogs just below the strip. Its nets are ripped up and routed
# afresh. A violation that comes back moves the net's diodes by a site, east
# and then west, and takes the nets of the cells within 10 um along, so that
# the router reaches the pin another way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set diode_shifts [list 0 $site_width [expr {-2 * $site_width}]]
for {set round 0} {$round < 3} {incr round} {
  detailed_route -check_only -output_drc $::env(DRC_OUT)
  set report [open $::env(DRC_OUT)]
  set text [read $report]
  close $report
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    break
  }

  # Move the diodes on the nets and add the nets round each violation
  if {$round > 0} {
    set moved 0
    remove_fillers
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $::env(ECO_DIODE_CELLS)} {
          continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [lindex $diode_shifts $round]}] $y
        incr moved
      }
    }
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts "ECO reroute: $moved diodes moved by [expr {[lindex $diode_shifts $round] / double($dbu)}] um"

    foreach {match x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      set xlow [expr {round($x0 * $dbu) - $reach}]
      set ylow [expr {round($y0 * $dbu) - $reach}]
      set xhigh [expr {round($x1 * $dbu) + $reach}]
      set yhigh [expr {round($y1 * $dbu) + $reach}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $xlow || [$box xMin] > $xhigh || [$box yMax] < $ylow || [$box yMin] > $yhigh} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
            lappend nets $net
          }
        }
      }
    }
  }
  puts "ECO reroute: [llength $nets] nets of the violations left"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
}

# Report the result
extract_parasitics -for_timing -ext_model_file $rules
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "ECO after: setup %.3f ns, hold %.3f ns" $setup_after $hold_after]
report_sram_clock "SRAM clock after the ECO, extracted (ns)" {slow fast}
read_signoff_slow_parasitics after
set leads [report_sram_clock "SRAM clock after the ECO, slow corner on sign-off's parasitics (ns)" {slow}]
lassign [report_hold_cells "ECO after"] hold_cells_after pad_cells_after
puts [format "ECO hold cells: %d before, %d after; in front of SRAM inputs %d before, %d removed, %d after" \
  $hold_cells_before $hold_cells_after $pad_cells_before $pads_removed $pad_cells_after]
detailed_route -check_only -output_drc $::env(DRC_OUT)

# Report every SRAM clock pin off the lead
# A miss is written out and the layout kept, because the lead can only be
# trimmed by delay cells, and a pin that leads too little has none to remove.
set missed 0
foreach pin [sram_clock_pins] lead $leads {
  if {abs($lead - $lead_target) > $lead_tolerance} {
    puts [format "SRAM clock lead of %s is %.3f ns, outside %.3f +- %.3f ns" [get_full_name $pin] $lead \
      $lead_target $lead_tolerance]
    incr missed
  }
}
puts [format "ECO SRAM clock lead: %d of %d pins within %.3f +- %.3f ns at the slow corner, on sign-off's parasitics" \
  [expr {[llength $leads] - $missed}] [llength $leads] $lead_target $lead_tolerance]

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
