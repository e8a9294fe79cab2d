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

# Cut placed pins into groups of at most size pins, each group compact
# The cut runs across the longer side of the pins' box, and the two parts
# take whole numbers of groups, so that every group but a few is full.
proc cluster_pins {pins size} {
  set count [llength $pins]
  if {$count <= $size} {
    return [list $pins]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [cluster_pins [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [cluster_pins [lrange $sorted $first end] $size]]
}

# Drive a group of pins from one buffer at their centre, and return its input
proc drive_group {port pins cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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

# Build a tree of buffers over placed pins, and return the root buffer's input
# Every buffer drives as many pins as the fanout limit allows, leaves and
# inner levels alike, so a tree over n pins takes about n / (leaf - 1)
# buffers.
proc build_tree {port pins leaf cell} {
  set level $pins
  while {[llength $level] > $leaf} {
    set next {}
    foreach group [cluster_pins $level $leaf] {
      lappend next [drive_group $port $group $cell]
    }
    set level $next
  }
  return [drive_group $port $level $cell]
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
