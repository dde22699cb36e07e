source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TRK_ROUTED)
load_design $stem.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)

# parasitics of the routed wires, from the kit's one extraction model, at
# both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Routed wires came out up to 15% over the repair's estimate of new and
# changed nets (the state sram's read data at 72 fF against 64), so the
# repair keeps a margin on capacitance and slew.
repair_design -cap_margin 20 -slew_margin 20
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires and is routed
# again, since the router keeps wires whose pins are no longer under them.
set nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trk: [dict size $nets] nets rerouted"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/$::env(TRK_ECO).odb
write_sdc $::env(RESULTS_DIR)/$::env(TRK_ECO).sdc
