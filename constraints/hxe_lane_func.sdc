# Lane, functional mode

# Core clock
set period 8.695
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test ports held in functional mode
# Scan enable low selects every flop's functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode low lets the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Port groups
set stream_inputs [get_ports {in_*}]
set config_inputs [get_ports {cfg_*}]
set drain_inputs [get_ports {drain_start drain_ready}]
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set status_outputs [get_ports {stat_*}]
set reset_input [get_ports {rst_n}]
set mode_inputs [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Delays count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered ports keep 2.0 ns inside the lane
set inside 2.0
set registered_inputs [concat $stream_inputs $config_inputs $drain_inputs]
set registered_outputs [concat $drain_outputs $status_outputs]
set_input_delay {*}$outside -max [expr {$period - $inside}] $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max [expr {$period - $inside}] $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs

# Unregistered reset and scan data ports keep half the period inside
# The reset fans out to every register and the scan ports reach the chain ends
# directly, so they get more of the cycle than the registered ports.
set_input_delay {*}$outside -max [expr {$period / 2.0}] [concat $reset_input $scan_inputs]
set_input_delay {*}$outside -min 0.0 [concat $reset_input $scan_inputs]
set_output_delay {*}$outside -max [expr {$period / 2.0}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Mode ports keep the whole period
# scan_en and test_mode change only between shift and capture, with idle tester
# cycles around the change, and they fan out to every flop.
set_input_delay {*}$outside -max 0.0 $mode_inputs
set_input_delay {*}$outside -min 0.0 $mode_inputs
