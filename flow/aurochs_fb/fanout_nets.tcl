# Top fanout nets

# Return the nets that get a buffer tree by location, each with a name
# The reset is the synchronizer's output, found at the first partition's
# rst_n pin, because synthesis gives it no name of its own.
proc top_tree_nets {} {
  set block [ord::get_db_block]
  set partition [$block findInst u_gather0]
  if {$partition eq "NULL"} {
    utl::error FLW 960 "No partition instance u_gather0"
  }
  set reset [[$partition findITerm rst_n] getNet]
  if {$reset eq "NULL" || [llength [$reset getBTerms]] > 0} {
    utl::error FLW 961 "The partitions' reset is not driven from inside the top"
  }
  set nets [list rst_n_sync $reset]
  foreach port $::env(FANOUT_TREE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 962 "No port $port"
    }
    lappend nets $port [$bterm getNet]
  }
  return $nets
}

# Return the buffers behind a net and the pins that they finally drive
proc net_tree {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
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

# Rebuild a net's tree over its cell pins, leaving the partition pins on the net
# The partitions' pins lie hundreds of microns from the nearest cells, across
# or beside a partition. In a tree by location a leaf buffer would be placed
# inside a partition, legalized away from it and held there. Left on the root
# net, they are buffered by the repairs that follow.
proc rebuild_net_tree {name net leaf cell span} {
  $net setDoNotTouch 0
  lassign [net_tree $net] buffers sinks
  if {[llength $buffers] > 0} {
    foreach buffer $buffers {
      $buffer setDoNotTouch 0
    }
    remove_buffers [lmap inst $buffers {sta::db_to_sta_inst $inst}]
  }

  lassign [net_tree $net] buffers sinks
  set pins {}
  set block_pins 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr block_pins
    } else {
      lappend pins [concat [list $iterm] [iterm_centre $iterm]]
    }
  }
  if {[llength $pins] > $leaf} {
    build_tree $name $pins $leaf $cell
  }

  # Keep the tree as built, because later repairs rebuild it as chains
  # A branch longer than the span limit is left to the repairs, which give it
  # repeaters. A median cut can put a far register in a leaf, and a bare
  # wire of a millimetre or more is slow and open to crosstalk, a hazard on
  # a reset.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set long 0
  lassign [net_tree $net] buffers sinks
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set branch [$iterm getNet]
        set box [$branch getTermBBox]
        if {[$box dx] + [$box dy] > $span * $dbu} {
          incr long
        } else {
          $branch setDoNotTouch 1
        }
      }
    }
  }
  puts "Buffer tree of $name: [llength $pins] cell loads, [llength $buffers] buffers, $long branches left to repair, $block_pins partition pins on the root net"
}
