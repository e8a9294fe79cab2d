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
if {[info exists ::env(EXTRACTION_RULES)]} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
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
