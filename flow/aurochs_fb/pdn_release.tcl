# Release the partitions' TopMetal1

# Remove the obstructions that kept the core grid off the partitions
set block [ord::get_db_block]
set released 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "TopMetal1"} {
    continue
  }
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fb_gather" && [$inst_box xMin] == [$box xMin] && [$inst_box yMin] == [$box yMin]
        && [$inst_box xMax] == [$box xMax] && [$inst_box yMax] == [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr released
      break
    }
  }
}
puts "Released TopMetal1 over $released partitions"
