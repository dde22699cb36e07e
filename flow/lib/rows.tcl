# rows stop a little short of each macro so that no row runs under one
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10.0
