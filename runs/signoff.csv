name,figure,value
hxe_lane,bench_cycles,2014
hxe_lane,cell_area_um2,579991
hxe_lane,core_area_um2,1.94809e+06
hxe_lane,die_area_um2,2.00891e+06
hxe_lane,excepted_endpoints,0
hxe_lane,exceptions,4
hxe_lane,hold_slack_ns,0.040409
hxe_lane,period_ns,8.695
hxe_lane,power_mw,59.3297
hxe_lane,setup_slack_ns,0.201552
hxe_lane,synth_cells,21969
hxe_lane,timed_endpoints,17048
hxe_lane,wire_length_um,1.96198e+06
