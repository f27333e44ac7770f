# Row cuts around the lanes

cut_rows -halo_width_x 2 -halo_width_y 2
