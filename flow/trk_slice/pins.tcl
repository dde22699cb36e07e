source $::env(TRK_ROOT)/flow/lib/plan.tcl

# every port sits on the south edge west of bank odd and its channel
lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
lassign [::trk::inst_box [::trk::find_macro *u_bank_odd*]] odd_x1
set span_x1 [expr {$core_x1 + 20.0}]
set span_x2 [expr {$odd_x1 - $::trk::macro_channel - 20.0}]
set names {}
foreach bterm [[::trk::block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region bottom:$span_x1-$span_x2
puts [format "trk: %d pins on the south edge from %.1f to %.1f um" [llength $names] $span_x1 $span_x2]
