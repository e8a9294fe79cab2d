# Buffer trees for high-fanout input ports

# Return the buffers behind a port and the pins that they finally drive
proc port_tree {port} {
  set block [ord::get_db_block]
  set buffers {}
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive a group of pins from one buffer at their centre, and return its input
# A group larger than a leaf is cut by its median x, and again by its median y
# where it holds more than two leaves; each part gets its own subtree, and a
# buffer at the centre drives their inputs.
proc build_tree {port pins leaf cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $pins] > $leaf} {
    set by_x [lsort -integer -index 1 $pins]
    set half [expr {[llength $by_x] / 2}]
    set parts {}
    foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      if {[llength $pins] > 2 * $leaf} {
        set by_y [lsort -integer -index 2 $side]
        set quarter [expr {[llength $by_y] / 2}]
        lappend parts [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]
      } else {
        lappend parts $side
      }
    }
    set inputs {}
    foreach part $parts {
      if {[llength $part] > 0} {
        lappend inputs [build_tree $port $part $leaf $cell]
      }
    }
    set pins $inputs
  }

  set x 0
  set y 0
  set loads {}
  foreach pin $pins {
    lassign $pin iterm px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    lappend loads [sta::db_to_sta_pin $iterm]
  }
  set count [llength $pins]
  set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name "${port}_tree" -net_name "${port}_tree"]
  set iterm [[sta::sta_to_db_inst $buffer] findITerm A]
  return [concat [list $iterm] [iterm_centre $iterm]]
}

# Rebuild the tree of each port from its placed loads
proc rebuild_port_trees {ports leaf cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    $net setDoNotTouch 0
    lassign [port_tree $port] buffers sinks
    if {[llength $buffers] > 0} {
      foreach buffer $buffers {
        $buffer setDoNotTouch 0
      }
      remove_buffers [lmap inst $buffers {sta::db_to_sta_inst $inst}]
    }
    lassign [port_tree $port] buffers sinks
    set pins [lmap iterm $sinks {concat [list $iterm] [iterm_centre $iterm]}]
    build_tree $port $pins $leaf $cell
    lassign [port_tree $port] buffers sinks

    # Keep the tree as built, because later repairs rebuild it as chains
    $net setDoNotTouch 1
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    puts "Buffer tree of $port: [llength $sinks] loads, [llength $buffers] buffers"
  }
}
