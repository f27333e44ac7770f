# Top power grid

# Join the cells' and lanes' supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine between the west and east lanes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_LANES) south_west north_west south_east north_east
set spine_left [[[$block findInst $south_west] getBBox] xMax]
set spine_right [[[$block findInst $south_east] getBBox] xMin]
set spine_width [expr {($spine_right - $spine_left) / double($dbu)}]
set strap_offset [expr {($spine_left - [[$block getCoreArea] xMin]) / double($dbu) + 10.0}]
set strap_count [expr {int(($spine_width - 45.0) / 50.0) + 1}]

# Spine grid and die-wide TopMetal2
# Metal1 rails rise to TopMetal1 straps, which stay inside the spine, clear of
# the lanes' own TopMetal1 supply pins. TopMetal2 straps run from the west to
# the east die edge, over the lanes, and the top is fed at their ends, so they
# are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset $strap_offset \
  -number_of_straps $strap_count
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the lanes' TopMetal1 pins to the TopMetal2 straps above them
define_pdn_grid -name lanes -macro -cells hxe_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
