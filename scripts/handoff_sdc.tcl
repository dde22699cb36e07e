set corners $::env(TRK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TRK_DB)
foreach corner $corners spef $::env(TRK_SPEFS) {
  read_spef -corner $corner $spef
}

# The port delays count from the register nearest the mean clock arrival
# at every corner, which the constraints pick once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
if {![llength [all_clocks]]} {
  error "handoff_sdc: $::env(TRK_SDC) defines no clock in mode $::env(SIGNOFF_MODE)"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(TRK_OUT)
