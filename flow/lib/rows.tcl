# Rows stop short of each macro so that no row runs under one. A row 1.44 um
# from an sram broke the 1.8 um p-well rule between its n-well and the
# sram's (NW.b1), along a long edge and at a corner, so rows keep 2.5 um
# from every edge.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5 -row_min_width 10.0
