source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TRK_ROOT)/flow/lib/load_extracted.tcl
set stem $::env(TRK_ROUTED)
set guard $::env(TRK_HOLD_GUARD)
::trk::load_extracted $stem $stem.sdc

# A net without parasitics times as an ideal wire, which can hide a hold
# miss, so every driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "trk: no parasitic annotation count read"
}
if {$unannotated || $partial} {
  error "trk: $unannotated drivers without parasitics, $partial partly without"
}

# worst slack of each corner
set missed 0
foreach corner $::env(CORNERS) {
  set hold [worst_slack -min -corner $corner]
  set setup [worst_slack -max -corner $corner]
  if {![string is double -strict $hold] || abs($hold) > 1e3} {
    error "trk: no hold slack read at $corner ($hold)"
  }
  set under [llength [find_timing_paths -path_delay min -corner $corner -slack_max $guard \
    -group_path_count 1000 -endpoint_path_count 1]]
  puts [format "trk: hold %s %.3f ns, %d endpoints under %.3f ns, setup %.3f ns" \
    $corner $hold $under $guard $setup]
  if {$hold < $guard} {
    report_checks -path_delay min -corner $corner -fields {slew cap} -digits 3
    set missed 1
  }
}
# Pins over their capacitance or slew limit at any corner. A round that
# resizes and reroutes nets changes the coupling of the wires beside them:
# in run 40 the last resize round left two wire buffers of the top at 323
# and 307 fF against 300 fF, which the flow's extraction and signoff read
# alike.
set overloaded [::trk::overloaded_pins]
puts [format "trk: electrical %d pins over their capacitance or slew limit%s" [llength $overloaded] \
  [expr {[llength $overloaded] ? ": [join $overloaded {, }]" : ""}]]
if {[llength $overloaded]} {
  report_check_types -max_slew -max_capacitance -violators
  set missed 1
}
puts "trk: hold check [expr {$missed ? "missed" : "passed"}]"
