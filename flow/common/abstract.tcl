# Block abstract at one corner

# Read only this corner's libraries
# With several corners loaded, every view gets the slow clock to output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The constraints carry no driving cell, which would add the clock port's
# driver into every arc of the model.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# Stop on a driver without parasitics
# Tie cells are left out, because their constant outputs are not timed.
proc check_annotation {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set unannotated {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "none" && [string trim $line] ne "" && ![regexp {/L_(HI|LO)$} [string trim $line]]} {
      lappend unannotated [string trim $line]
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers have no parasitics, first [lrange $unannotated 0 9]"
  }
}

if {[info exists ::env(SPEF_FILE)]} {
  # Time the block on its corner's parasitics
  # They are the extraction that the hand-off carries, at the corner's
  # capacitance, so that the model gives what flat timing and sign-off read.
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  check_annotation
} elseif {[info exists ::env(EXTRACTION_RULES)]} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)

  # Hand the extracted wires to the timer through a SPEF
  # Extraction alone left the timer without wires, and the model's clock to
  # output arcs came out up to 1.6 ns short of flat timing.
  set spef_file $::env(LIB_OUT).spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  check_annotation
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(LIB_OUT)
puts "Wrote $::env(LIB_OUT)"

# Write the LEF, then close the block's own routing layers
# Every signal layer up to the block's top layer is obstructed whole. The pin layer stays open along the pin edge, and
# TopMetal1 stays open between the supply straps, which are the block's pins,
# so that the top can route over the block there.
# Return the x extents of the pin shapes on a layer within a depth of the south edge
proc pin_intervals {layer_name depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set intervals {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name && [$box yMin] < $depth * $dbu} {
          lappend intervals [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
  return [lsort -real -index 0 $intervals]
}

proc write_block_lef {lef_file} {
  set raw $lef_file.raw
  write_abstract_lef -bloat_factor 1 $raw

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set pin_depth 2.0

  set closed {}
  foreach layer $::env(ABSTRACT_CLOSED_LAYERS) {
    if {$layer eq $::env(ABSTRACT_PIN_LAYER)} {
      lappend closed [format "    LAYER %s ;\n      RECT 0 %.3f %.3f %.3f ;" $layer $pin_depth $width $height]
      # Close the pin strip between the pins as well
      # Left open, the strip let the top's wires run beside the pins over
      # the block's own Metal4, which sign-off's DRC and LVS found as a
      # spacing fault and two touches at the partition's edge.
      set edge [pin_intervals $layer $pin_depth]
      set x 0.0
      foreach interval $edge {
        lassign $interval x0 x1
        if {$x0 > $x} {
          lappend closed [format "      RECT %.3f 0 %.3f %.3f ;" $x $x0 $pin_depth]
        }
        set x [expr {max($x, $x1)}]
      }
      if {$x < $width} {
        lappend closed [format "      RECT %.3f 0 %.3f %.3f ;" $x $width $pin_depth]
      }
    } else {
      lappend closed [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
    }
  }

  set input [open $raw r]
  set text [read $input]
  close $input

  # Keep the raw obstructions of open layers only
  set kept {}
  if {[regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    set layer ""
    foreach line [split $obstructions "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer ni $::env(ABSTRACT_CLOSED_LAYERS)} {
          lappend kept $line
        }
      } elseif {$layer ne "" && $layer ni $::env(ABSTRACT_CLOSED_LAYERS)} {
        lappend kept $line
      }
    }
    regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
  }
  set obstruction "  OBS\n[join [concat $closed $kept] \n]\n  END\n"
  regsub "\nEND $::env(DESIGN_NAME)\n" $text "\n$obstruction[string map {& \\&} "END $::env(DESIGN_NAME)"]\n" text

  set output [open $lef_file w]
  puts -nonewline $output $text
  close $output
  file delete $raw
  puts "Wrote $lef_file"
}

if {[info exists ::env(LEF_OUT)]} {
  write_block_lef $::env(LEF_OUT)
}
