# Row cuts around the macros

cut_rows -halo_width_x $::env(LANE_HALO_SIDE) -halo_width_y $::env(LANE_HALO_PINS)
