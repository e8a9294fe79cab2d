# Antenna diodes at the partitions

# Take the channel blockages off
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_box [[$block findInst u_gather0] getBBox]
set east_box [[$block findInst u_gather3] getBBox]
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin]} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Released $released channel blockages"

# Put a diode beside each partition input and each gate that a partition drives
# The partition's abstract carries no antenna areas, so the router cannot see
# that a long wire into a partition pin, or from one to a gate, breaks the
# rule on the partition's side. A diode at the top's end of each such net
# covers it whatever the partition holds.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {block master net x y} {
  set name "partition_diode_$::partition_diode_index"
  incr ::partition_diode_index
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::partition_diode_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fb_gather"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      # Put the diode just outside the partition's edge nearest the pin
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 5 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 4 * $dbu}]
      }
      place_diode $block $diode_master $net $x $y
      incr diodes
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} {
          continue
        }
        set load_box [[$load getInst] getBBox]
        place_diode $block $diode_master $net [$load_box xMin] [$load_box yMin]
        incr diodes
      }
    }
  }
}
puts "Placed $diodes antenna diodes at the partitions"
global_connect
detailed_placement
check_placement
