# Top timing model and abstract

set platform $::env(PLATFORM_DIR)
set results $::env(VIEW_RESULTS)
set corner $::env(VIEW_CORNER)
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
}

# Read this corner's cells and lane view alone
# With several corners loaded, every model gets the slow corner's
# clock-to-output, which hides hold misses at the next level.
read_liberty $platform/lib/[dict get $cell_libs $corner]
read_liberty $::env(LANE_VIEWS)/hxe_lane_$corner.lib

# Read the routed top, its constraints and the closing round's extraction
# for this corner, maximum RC at slow and minimum RC at fast
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $results/6_final_$corner.spef
set_propagated_clock [all_clocks]

# Write the timing model without the ports' source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hxe_top_$corner $results/hxe_top_$corner.lib
puts "Views: $results/hxe_top_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/hxe_top.lef
  puts "Views: $results/hxe_top.lef"
}
