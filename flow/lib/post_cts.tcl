source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl

# port budgets count from the built tree's mean arrival, so the
# constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
estimate_parasitics -placement

# srams ahead of their capture registers
foreach sram [::trk::srams] {
  ::trk::tap_sram $sram
}
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

source $::env(TRK_ROOT)/flow/lib/report_clock.tcl
