foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(CLOCK_TOP)]} {
  error "clock: $::env(CLOCK_TOP) cannot be linked, see the warnings above"
}

# The slices are leaf cells of their Liberty view at the top alone and
# hold the slice's netlist in a flat run.
foreach instance $::env(CLOCK_SLICES) {
  set found [sta::find_instance $instance]
  if {$found eq "NULL"} {
    error "clock: $::env(CLOCK_TOP) has no instance $instance"
  }
  if {[[$found cell] name] ne "trk_slice"} {
    error "clock: $instance is a [[$found cell] name], not a trk_slice"
  }
  if {$::env(CLOCK_LEVEL) eq "flat" && ([$found is_leaf] || [llength [get_cells $instance/*]] == 0)} {
    error "clock: $instance is not linked to the trk_slice netlist"
  }
  if {$::env(CLOCK_LEVEL) eq "top" && ![$found is_leaf]} {
    error "clock: $instance is not linked to the trk_slice Liberty view"
  }
}

proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "clock: no driver pin $name"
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

# Parasitics come in pairs of instance path and file, with - for the top's
# own file, which is read first so that each slice's nets join the top's at
# the slice pins. They are read once, because a second read adds the
# slices' wire capacitance again.
set with_parasitics [llength $::env(CLOCK_SPEF)]
foreach {path spef} $::env(CLOCK_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# a driver without a load needs no parasitics
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  set section ""
  foreach line [split $annotation "\n"] {
    regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      puts "clock: unannotated $name loaded [loaded $name]"
    }
  }
}

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

proc region {name} {
  foreach instance $::env(CLOCK_SLICES) {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

# a flat run also splits the sinks by slice
proc add_sink {clock kind region seconds} {
  global sinks
  set groups [list all]
  if {$::env(CLOCK_LEVEL) eq "flat"} {
    lappend groups $region
  }
  foreach group $groups {
    set key [list $clock $kind $group]
    if {[dict exists $sinks $key]} {
      lassign [dict get $sinks $key] count low high total
      dict set sinks $key [list [incr count] [expr {min($low, $seconds)}] [expr {max($high, $seconds)}] \
        [expr {$total + $seconds}]]
    } else {
      dict set sinks $key [list 1 $seconds $seconds $seconds]
    }
  }
}

proc nanoseconds {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Clock gates are no sinks and are left out by the same rule as the
# constraints' mean arrival. Arrival is the mean of early and late. At the
# top alone the slices' clock pins are counted apart from the registers.
sta::worst_slack_cmd max
set sinks {}
set register_arrival {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set cell [[$instance cell] name]
  if {[string match RM_IHPSG13_* $cell]} {
    continue
  }
  set kind registers
  if {$cell eq "trk_slice"} {
    set kind slice
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set name [get_full_name $instance]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {corner seconds} $corners {
      add_sink $clock $kind [region $name] $seconds
      if {$kind eq "registers"} {
        dict set register_arrival $name $clock $seconds
      }
    }
  }
}

# sram clock pins and the registers that capture their read data
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $sram]
  foreach port {A_CLK B_CLK} {
    set pin [sta::find_pin $name/$port]
    if {$pin eq "NULL"} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $arrival]} {
      puts "clock: sram $name $port none"
      continue
    }
    set captures {}
    foreach end [find_timing_paths -from $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      lappend captures [get_full_name [[$end pin] instance]]
    }
    dict for {clock corners} $arrival {
      dict for {corner seconds} $corners {
        add_sink $clock sram [region $name] $seconds
        set times {}
        foreach capture [lsort -unique $captures] {
          if {[dict exists $register_arrival $capture $clock]} {
            lappend times [dict get $register_arrival $capture $clock]
          }
        }
        if {[llength $times]} {
          set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
          puts "clock: sram $name $port $clock [nanoseconds $seconds] [llength $times]\
            [nanoseconds [tcl::mathfunc::min {*}$times]] [nanoseconds $mean]\
            [nanoseconds [tcl::mathfunc::max {*}$times]]"
        } else {
          puts "clock: sram $name $port $clock [nanoseconds $seconds] 0 - - -"
        }
      }
    }
  }
}

dict for {key values} $sinks {
  lassign $key clock kind group
  lassign $values count low high total
  puts "clock: sinks $group $clock $kind $count [nanoseconds $low] [nanoseconds [expr {$total / $count}]]\
    [nanoseconds $high]"
}
puts "clock: done"
