source $::env(TRK_ROOT)/flow/lib/plan.tcl
source $::env(TRK_ROOT)/flow/lib/stitch.tcl

# two chains through the slice's core domain
::trk::stitch {{scan_in[0] scan_out[0] clk_core} {scan_in[1] scan_out[1] clk_core}}
