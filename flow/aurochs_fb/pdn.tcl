# Top power grid

# Connect the supplies
# The cells use VDD and VSS, the SRAMs VDD!, VDDARRAY! and VSS!, and the
# partitions VDD and VSS on their TopMetal1 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the core grid's TopMetal1 straps off the partitions
# The partitions' own TopMetal1 straps are their supply pins, and the tracks
# between them carry the formatter wires over the south row. The
# obstructions go again once the grid is built, so that the router may use
# those tracks.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fb_gather"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Build the core grid
# Metal1 rails under the rows, TopMetal1 straps up and TopMetal2 straps
# across, with the block's supply pins on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset $::env(TOP_STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset $::env(TOP_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 straps to the TopMetal2 straps above them
# The partition brings its own straps, so its grid adds vias only and leaves
# the TopMetal1 tracks between them to the top's signals.
define_pdn_grid -name partition -macro -cells fb_gather -grid_over_pg_pins -halo 4
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Join the warp banks' Metal4 supply pins to the TopMetal2 straps across them
# The banks stand upright, so their supply pins run the same way as
# TopMetal1 and only TopMetal2 crosses them. Two straps of each supply cross
# every bank, and each crossing gets a via stack with landing pads on Metal5
# and TopMetal1 only, so the grid keeps to TopMetal1 and TopMetal2. The
# release step keeps the stacks at the banks' ends only.
define_pdn_grid -name warp_bank -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_pg_pins -halo 2
add_pdn_connect -grid warp_bank -layers {Metal4 TopMetal2}
