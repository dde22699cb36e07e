source $::env(TRK_ROOT)/flow/lib/plan.tcl
source $::env(TRK_ROOT)/flow/lib/stitch.tcl

# the top's own chains, one for each domain, without the TAP
::trk::stitch {{scan_in[8] scan_out[8] clk_core} {scan_in[9] scan_out[9] clk_fab}}
