source $::env(TRK_ROOT)/flow/lib/pre_cts.tcl

# core reset distribution behind the slice's test-mode bypass, rebuilt
# before the tree so that the clock tree and repair see it
source $::env(TRK_ROOT)/flow/lib/reset_tree.tcl
::trk::build_reset_tree [[::trk::bypass_net {u_reset_sync.stage2*}] getName] \
  sg13g2_buf_4 $tree_fanout $tree_prefix sg13g2_buf_8
detailed_placement
global_connect
