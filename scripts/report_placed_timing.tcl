# Placed timing at the slow corner

# Read the slow corner's views, the database and one mode's constraints
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob -nocomplain $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
if {[info exists ::env(TIMING_BLOCK_LIBS)]} {
  foreach lib $::env(TIMING_BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report slack, the worst paths and design rule checks
puts "Timing of $::env(TIMING_DB) with $::env(TIMING_SDC), slow corner, placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format end
