foreach lib $libraries {
  read_liberty $lib
}
read_db $database
read_spef $parasitics

# port loads and drivers only, and no clocks: a clock would replace the
# simulated activity of the clock network
source $ports

# each signal pin takes the activity of its net
source $activity
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    incr pins
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists net_activity($name)]} {
      lassign $net_activity($name) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    }
  }
}

report_power -digits 6

set totals {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  set totals [lmap sum $totals part [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $part}}]
}

set out [open $report w]
puts $out "pins $mode $annotated $pins"
puts $out "power $mode $totals"
close $out
