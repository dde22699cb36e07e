source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl

# clock gates' registers level with the free registers
set ::clock_tree_built 1
source $::env(TRK_ROOT)/flow/lib/balance_gates.tcl
::trk::balance_gates

# port budgets count from the built tree's mean arrival, so the
# constraints are read again before repair
read_sdc $::env(TRK_SDC)
estimate_parasitics -placement

# srams ahead of their capture registers
foreach sram [::trk::srams] {
  ::trk::tap_sram $sram
}
estimate_parasitics -placement

# repair, then again without buffering once the chains of repair
# buffers that it may leave are taken out
source $::env(TRK_ROOT)/flow/lib/rebuffer_chains.tcl
repair_timing_helper
if {[llength [::trk::remove_rebuffer_chains 3]]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
global_connect

source $::env(TRK_ROOT)/flow/lib/report_clock.tcl
