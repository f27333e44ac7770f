# Timing model and abstract of a routed block

set platform $::env(PLATFORM_DIR)
set results $::env(VIEW_RESULTS)
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : $results}]
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib}
}

# Read this corner's views alone
# With several corners loaded, every model gets the slow corner's
# clock-to-output, which hides hold misses at the top.
lassign [dict get $corner_files $corner] cell_lib macro_suffix
read_liberty $platform/lib/$cell_lib
foreach lib [glob -nocomplain $platform/lib/RM_IHPSG13_1P_*$macro_suffix] {
  read_liberty $lib
}

# Read the routed block, its constraints and the closing round's extraction
# for this corner, maximum RC at slow and minimum RC at fast
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $results/6_final_$corner.spef
set_propagated_clock [all_clocks]

# Write the timing model without the port's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "Views: $out/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Views: $out/$design.lef"
}
