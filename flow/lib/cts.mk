# clock tree of both levels
# The tree builder's dummy loads count against the kit's fanout limit of 8
# (16 loads on a gated net of u_disc in run 12), so none are inserted.
# Left to itself the builder took sg13g2_buf_16 for every level, and the
# tree drew half of each slice's power (27.2 of 55.0 mW in run 33). Leaves
# of sg13g2_buf_4 drive at most 8 clock pins within 50 um, and sg13g2_buf_8
# above them keeps the clock slew at the registers under its bound. With
# buffers 200 um apart the builder left out the middle levels of three
# small gated trees in u_disc, whose first buffer then drove 16 (run 34).
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -dont_use_dummy_load \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4
