# Small hierarchy with a setup margin that no path meets

source [file join [file dirname [info script]] top.sdc]
set_clock_uncertainty -setup 4.5 [get_clocks clk]
