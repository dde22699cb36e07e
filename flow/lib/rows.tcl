# Rows stop short of each macro so that no row runs under one. A row 1.44 um
# from an sram's long edge broke the 1.8 um p-well rule between its n-well
# and the sram's (NW.b1), so rows keep 2.5 um from those edges.
cut_rows -halo_width_x 1.0 -halo_width_y 2.5 -row_min_width 10.0
