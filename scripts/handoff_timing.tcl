set corner $::env(TRK_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TRK_DB)
read_spef $::env(TRK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
if {![llength [all_clocks]]} {
  error "handoff_timing: $::env(TRK_SDC) defines no clock"
}
set_propagated_clock [all_clocks]

# write_timing_model counts any source latency into the model
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TRK_LIB)
