# Timing repair on the built tree

# Read the constraints again now that the tree exists
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PROJECT_DIR)/flow/common/free_test_pins.tcl

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
