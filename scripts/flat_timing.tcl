foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# both levels, linked flat
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
if {![link_design -no_black_boxes trk_top]} {
  error "flat: trk_top cannot be linked, see the warnings above"
}

# A slice instance that is missing, or linked to anything but the slice's
# netlist, would leave its paths out of every figure below.
foreach instance $::env(FLAT_SLICES) {
  set found [sta::find_instance $instance]
  if {$found eq "NULL"} {
    error "flat: trk_top has no instance $instance"
  }
  if {[$found is_leaf] || [[$found cell] name] ne "trk_slice"} {
    error "flat: $instance is not linked to the trk_slice netlist"
  }
  set cells [llength [get_cells $instance/*]]
  if {$cells == 0} {
    error "flat: $instance holds no cells"
  }
  puts "flat: instance $instance cells $cells"
}

proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "flat: no driver pin $name"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    if {$found} {
      return 1
    }
  }
  return 0
}

# Parasitics are read once, before the constraints as in signoff, and the
# top's first so that each slice's nets join the top's at the slice pins.
# A second read would add the slices' wire capacitance again.
set with_parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$with_parasitics} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_SLICES) {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }

  # a driver without a load needs no parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  set section ""
  foreach line [split $annotation "\n"] {
    regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      puts "flat: unannotated $name loaded [loaded $name]"
    }
  }
}

# The port budgets count from the mean clock arrival, which the constraints
# measure only once the tree is built and the parasitics are read.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
source $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# slack at every endpoint
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "flat: failing max [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "flat: failing min [sta::endpoint_violation_count min]"

# paths through the slice boundary
set boundary {}
foreach instance $::env(FLAT_SLICES) {
  lappend boundary {*}[get_pins $instance/*]
}
set prefix $::env(FLAT_OUT)
report_checks -through $boundary -path_delay max -group_path_count $::env(FLAT_PATHS) \
  -sort_by_slack -format json > $prefix.crossing_max.json
report_checks -through $boundary -path_delay min -group_path_count $::env(FLAT_PATHS) \
  -sort_by_slack -format json > $prefix.crossing_min.json
puts "flat: done"
