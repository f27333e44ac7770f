# Lane power grid

# Join the cells' and memories' supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Metal1 rails are tied straight up to TopMetal1 straps, which run the full
# height of the lane and are its supply pins. The cell area gets no Metal5
# straps because they would lie along the rails and cut the rails' via stacks
# to TopMetal1, so Metal5 stays free for signals there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# Each memory's supplies are upright Metal4 stripes. Metal5 straps cross all of
# them and rise to the TopMetal1 straps that pass over the memory.
define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
