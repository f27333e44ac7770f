# Top, scan shift mode

# Core and AXI clocks, each driven by the tester
# In shift the AXI clock is not divided from clk, so it is a clock of its own.
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set axi_period 40.0
create_clock -name aclk -period $axi_period [get_ports aclk]

# Uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test ports held in shift mode
# Scan enable high selects every flop's scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode high holds the synchronized resets inactive and the clock gates open.
set_case_analysis 1 [get_ports test_mode]

# Port groups
set fringe_inputs [get_ports {pix_*}]
set result_inputs [get_ports {res_ready}]
set result_outputs [get_ports {res_valid res_height[*] res_quality[*] res_last}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7]}]
set axi_scan_inputs [get_ports {scan_in[8]}]
set axi_scan_outputs [get_ports {scan_out[8]}]
set test_inputs [get_ports {scan_en test_mode}]
set reset_inputs [get_ports {rst_n aresetn}]

# Drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# Fringe input and result stream, with their functional budgets
set_input_delay {*}$core_outside -max 3.5 [concat $fringe_inputs $result_inputs]
set_input_delay {*}$core_outside -min 0.0 [concat $fringe_inputs $result_inputs]
set_output_delay {*}$core_outside -max 3.5 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# AXI4-Lite, with its functional budget
set_input_delay {*}$axi_outside -max 8.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan data ports keep half their clock's period inside
set_input_delay {*}$core_outside -max [expr {$period / 2.0}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$period / 2.0}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max [expr {$axi_period / 2.0}] $axi_scan_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_scan_inputs
set_output_delay {*}$axi_outside -max [expr {$axi_period / 2.0}] $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_scan_outputs

# Mode ports keep the whole period
# scan_en and test_mode change only between shift and capture, with idle tester
# cycles around the change, and they fan out to every flop.
set_input_delay {*}$core_outside -max 0.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# Asynchronous resets
# rst_n and aresetn are asynchronous at the pins and reach only the first stage
# of their own two-flop synchronizer. Each gets its own clock for the check, the
# bound keeps the wire from the pin within one core period, and hold is not
# checked because the synchronizer resolves the edge.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0.0 [get_ports aresetn]
set_max_delay -ignore_clock_latency $period -from $reset_inputs
set_false_path -hold -from $reset_inputs
