# Top first global placement

source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(TOP_DIR)/fanout_nets.tcl

# Keep the placer's repairs off the reset and scan enable nets
# Their trees are built by location after detailed placement.
foreach {name net} [top_tree_nets] {
  $net setDoNotTouch 1
}

# Give the partitions' scan outputs wires of twice the width and spacing
# A partition's chain reaches its scan_out pin up to 2.7 ns after the clock,
# and the east partitions' pins lie 3 mm from the scan pins on the west edge.
# That leaves the top about 0.35 ns a millimetre, where repeated wires of the
# least width take 0.38 and these about 0.30. The buffers that later steps
# put on these nets keep the rule.
set block [ord::get_db_block]
create_ndr -name scan_out_wide -width *2 -spacing *2
set wide 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      assign_ndr -ndr scan_out_wide -net [$net getName]
      incr wide
      break
    }
  }
}
puts "Wide wires on $wide partition scan outputs"
