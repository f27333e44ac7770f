# Test ports left free in the flow

# Release the mode's case analysis on the test ports
# Repair then sees the shift paths into every scan input at the core clock and
# pads them for hold; sign-off holds the ports by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
