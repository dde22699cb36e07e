source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRK_DB)
read_sdc $::env(TRK_DB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
namespace eval ::trk {}

proc ::trk::summary {name paths} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts [format "%-14s no paths" $name]
    return
  }
  puts [format "%-14s WNS %8.3f ns  TNS %10.3f ns  %6d failing endpoints" \
    $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# slack per clock
puts "corner slow, setup"
foreach clock [all_clocks] {
  set name [get_name $clock]
  ::trk::summary $name [find_timing_paths -to $clock -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
puts "corner fast, hold"
foreach clock [all_clocks] {
  set name [get_name $clock]
  ::trk::summary $name [find_timing_paths -to $clock -path_delay min -corner fast \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# worst path of each group, given as name, from or to, cell patterns
foreach {group side patterns} $::env(TRK_GROUPS) {
  set cells [get_cells -quiet [split $patterns ,]]
  puts "\ngroup $group ($side $patterns, [llength $cells] cells)"
  if {[llength $cells] == 0} {
    continue
  }
  if {$side eq "from"} {
    report_checks -from $cells -path_delay max -corner slow -format full -digits 3
  } else {
    report_checks -from [all_registers] -to [get_pins -quiet -of_objects $cells -filter "direction == input"] \
      -path_delay max -corner slow -format full -digits 3
  }
}
