# Partition power grid

# Join every supply pin, the macros' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the pin bands between the facing macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    lappend banks [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set banks [lsort -real -index 0 $banks]
set band_centres {}
foreach {west east} $banks {
  lappend band_centres [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}

# Build the core grid
# The TopMetal1 straps are the partition's supply pins, which the top joins
# from TopMetal2. Each VDD and VSS pair stands 7 um apart, and the pitch puts
# one pair over each pin band, because the bands' short rows reach no other
# strap. Three pitches span the two bands, which keeps the pairs few and
# leaves the TopMetal1 tracks between them to the top's router.
set strap_width 3.0
set strap_spacing 4.0
set pitch [expr {round(([lindex $band_centres 1] - [lindex $band_centres 0]) / 3.0 * 100) / 100.0}]
set first [expr {[lindex $band_centres 0] - ($strap_width + $strap_spacing / 2) - $core_x0}]
set offset [expr {fmod($first, $pitch)}]
puts "TopMetal1 straps: pitch $pitch um, offset $offset um, bands at $band_centres"

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Reach the turned macros
# Their Metal4 supply pins run east to west once turned, so the TopMetal1
# straps cross them and drop onto them through via stacks. Each stack keeps
# to one row of cuts, because a full stack's Metal5 landing closes half the
# tracks under a strap, and Metal5 is the only signal layer over the macros.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -halo {4 4 4 4} -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1
