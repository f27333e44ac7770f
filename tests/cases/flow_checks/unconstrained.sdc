# Lane constraints with the status outputs left unconstrained

source constraints/hxe_lane_func.sdc
unset_output_delay -clock clk [get_ports {stat_*}]
