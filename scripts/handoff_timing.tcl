# Boundary timing of the handed-off top on a board

set views $::env(TIMING_VIEWS)
set corner $::env(TIMING_CORNER)
foreach file [list $::env(TIMING_TECH_LEF) $::env(TIMING_CELL_LEF) $views/hxe_top.lef $::env(TIMING_CELL_LIB) \
  $views/hxe_top_$corner.lib $::env(TIMING_BOARD)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# Read the abstract, this corner's timing model and the board
read_lef $::env(TIMING_TECH_LEF)
read_lef $::env(TIMING_CELL_LEF)
read_lef $views/hxe_top.lef
read_liberty $::env(TIMING_CELL_LIB)
read_liberty $views/hxe_top_$corner.lib
read_verilog $::env(TIMING_BOARD)
link_design hxe_board
if {[[[sta::find_instance u_top] cell] liberty_cell] eq "NULL"} {
  puts "FAIL u_top has no timing model"
  exit 1
}

# Clocks as the functional constraints declare them
set period 8.695
create_clock -name clk -period $period [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
set axi_period [expr {2 * $period}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test ports held in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
# No derate is set, because the model's arcs carry the derates of the
# constraints that it was written with.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Outside registers at the top's mean clock arrival
# Sign-off counts the budgets from the register nearest that mean and takes
# its late arrival for setup and its early one for hold, 5% either side of the
# mean, so the outside registers are clocked the same way here.
set arrival(clk) $::env(TIMING_ARRIVAL_CLK)
set arrival(aclk) $::env(TIMING_ARRIVAL_ACLK)
puts "Outside registers at $arrival(clk) ns (clk) and $arrival(aclk) ns (aclk), corner $corner"

# Constrain one port group from its budget
set groups {}
proc budget {group direction clock delay ports} {
  set late [expr {1.05 * $::arrival($clock)}]
  set early [expr {0.95 * $::arrival($clock)}]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max [expr {$delay + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$delay - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
  }
  lappend ::groups [list $group $direction $ports]
}

# Fringe input and result stream
budget fringe in clk 3.5 [get_ports {pix_*}]
budget result_ready in clk 3.5 [get_ports res_ready]
budget result out clk 3.5 [get_ports {res_valid res_height[*] res_quality[*] res_last}]

# AXI4-Lite
budget axi in aclk 8.7 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
budget axi out aclk 8.7 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Scan data, half its clock's period
budget scan in clk [expr {$period / 2.0}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
budget scan out clk [expr {$period / 2.0}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
budget scan in aclk [expr {$axi_period / 2.0}] [get_ports {scan_in[8]}]
budget scan out aclk [expr {$axi_period / 2.0}] [get_ports {scan_out[8]}]

# Report the worst setup and hold slack of every port
proc worst {direction port side} {
  set way [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $way $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.4f [get_property [lindex $ends 0] slack]
}
foreach entry $groups {
  lassign $entry group direction ports
  foreach port $ports {
    puts "PORT $group $direction [get_full_name $port] [worst $direction $port max] [worst $direction $port min]"
  }
}
puts "TIMING DONE $corner"
