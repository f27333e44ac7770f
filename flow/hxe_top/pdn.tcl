# Top power grid

# Join the cells' and lanes' supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid
# Metal1 rails rise to TopMetal1 straps in the spine, which TopMetal2 straps
# cross. The TopMetal2 straps run from the west to the east die edge, where the
# top is fed, so they are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane grid
# Over a lane only TopMetal2 passes, joined to the lane's TopMetal1 pins.
define_pdn_grid -name lanes -macro -cells hxe_lane -grid_over_boundary
add_pdn_stripe -grid lanes -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
