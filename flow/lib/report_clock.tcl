# Clock insertion at the registers, as signoff measures it. A written
# constraint file no longer sources its helpers.
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    continue
  }
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [dict get $corners $corner]
      }
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    puts [format "trk: %s %s insertion mean %.3f min %.3f max %.3f spread %.3f ns, %d registers" \
      $name $corner [expr {$mean * 1e9}] [expr {$early * 1e9}] [expr {$late * 1e9}] \
      [expr {($late - $early) * 1e9}] [llength $times]]
  }
}

# sram clock against the capture registers
source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl
foreach sram [::trk::srams] {
  ::trk::report_sram $sram
}

# slack, setup at slow and hold at fast
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
