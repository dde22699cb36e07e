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

# pins over their slew or capacitance limit at any corner; a violation
# line that is not read stops the run
proc ::trk::overloaded_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "trk: a violation line that is not read: $line"
    }
  }
  return [lsort -unique $pins]
}
