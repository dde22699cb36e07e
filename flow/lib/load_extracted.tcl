namespace eval ::trk {}

# a routed database with the parasitics of its own extraction, one SPEF a
# corner, timed against the project's constraints with the tree built
proc ::trk::load_extracted {stem sdc} {
  load_design $stem.odb $sdc
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(TRK_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.$corner.spef
  }
}
