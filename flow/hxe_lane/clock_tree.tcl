# Lane clock tree finish

source $::env(PROJECT_DIR)/flow/hxe_lane/memory_clock_on.tcl
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
