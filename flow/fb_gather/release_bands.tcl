# Release the pin bands before the clock tree

# Drop the bands' regions and groups
# They keep the macros' own registers beside their pins through placement.
# Clock, repair and hold buffers join no group, so with the regions in place
# they are legalized outside the bands, some on the far side of a macro, and
# the wires round it crowd the macro stack's south-west corner.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {![string match pin_band_* [$group getName]]} {
    continue
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
puts "Released $released cells from the pin bands"
