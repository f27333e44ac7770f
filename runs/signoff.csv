name,figure,value
hxe_lane,bench_cycles,2014
hxe_lane,cell_area_um2,579998
hxe_lane,core_area_um2,1.94809e+06
hxe_lane,die_area_um2,2.00891e+06
hxe_lane,excepted_endpoints,0
hxe_lane,exceptions,4
hxe_lane,hold_slack_ns,0.040412
hxe_lane,period_ns,8.695
hxe_lane,power_mw,59.3333
hxe_lane,setup_slack_ns,0.202907
hxe_lane,synth_cells,21969
hxe_lane,timed_endpoints,17048
hxe_lane,wire_length_um,1.962e+06
hxe_top,bench_buffer_overflows,0
hxe_top,bench_cycles,2153
hxe_top,bench_dropped_pixels,0
hxe_top,bench_pixels_per_cycle,4
hxe_top,cell_area_um2,734010
hxe_top,core_area_um2,9.09908e+06
hxe_top,die_area_um2,9.36416e+06
hxe_top,excepted_endpoints,8
hxe_top,exceptions,8
hxe_top,hold_slack_ns,0.064553
hxe_top,max_delays_ns,48.695
hxe_top,period_ns,8.695
hxe_top,power_mw,291.651
hxe_top,setup_slack_ns,0.232822
hxe_top,synth_cells,31564
hxe_top,timed_endpoints,26522
hxe_top,wire_length_um,2.36484e+06
