source $::env(TRK_ROOT)/flow/lib/pre_cts.tcl
source $::env(TRK_ROOT)/flow/trk_top/port_b_clock.tcl
::trk::hold_port_b

# core reset distribution, rebuilt before the tree so that the clock tree
# and repair see it
source $::env(TRK_ROOT)/flow/lib/reset_tree.tcl
::trk::build_reset_tree rst_core_sync_n sg13g2_buf_8 $tree_fanout $tree_prefix
detailed_placement
global_connect
