# Lane constraints with a delay on a port that does not exist

source constraints/hxe_lane_func.sdc
set_input_delay -clock clk 1.0 [get_ports {in_blanking}]
