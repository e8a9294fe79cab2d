# Top before global routing

source [file join [file dirname [info script]] partition_diodes.tcl]

# Route the formatter wires first
# They cross the south partitions straight on TopMetal1. Routed among the
# rest, frame_data[146] left its pin's track over u_gather3 through a gcell
# edge with no free track. A bound of 1,200 um, a partition's height and the
# strip's band, has the router take them first and give way last.
set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
set formatter_nets {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] == $die_bottom} {
        lappend formatter_nets [get_nets [[$bterm getNet] getName]]
      }
    }
  }
}
if {[llength $formatter_nets] == 0} {
  utl::error FLW 948 "No formatter pins on TopMetal1 at the south edge"
}
set_net_routing -max_length 1200 $formatter_nets
puts "Routing [llength $formatter_nets] formatter nets first, each within 1200 um"
