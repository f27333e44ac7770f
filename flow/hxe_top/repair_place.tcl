# Setup repair after placement

# Repair setup once on the placed design, before legalization
# The fanout trees that repair_design builds from single-drive buffers put up
# to 3 ns on the control nets of the frame control and phase generator, and a
# few resized drivers and buffers recover it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
