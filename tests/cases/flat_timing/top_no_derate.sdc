# Small hierarchy without on-chip variation

create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1.0 [get_ports {data_in rst_n}]
set_input_delay {*}$outside -min 0.2 [get_ports {data_in rst_n}]
set_output_delay {*}$outside -max 1.0 [get_ports data_out]
set_output_delay {*}$outside -min 0.0 [get_ports data_out]
