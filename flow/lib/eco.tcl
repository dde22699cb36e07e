source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TRK_ROOT)/flow/lib/pin_buffer.tcl
source $::env(TRK_ROOT)/flow/lib/load_extracted.tcl
set stem $::env(TRK_ROUTED)
::trk::load_extracted $stem 5_1_grt.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

namespace eval ::trk {
  variable load_buffers 0
  variable buffered [dict create]
}

# the next larger cell of the same function, by the kit's drive suffix
proc ::trk::larger_master {name} {
  if {![regexp {^(.*)_(\d+)$} $name -> stem drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next <= $drive} {
      continue
    }
    set master [[ord::get_db] findMaster "${stem}_$next"]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

# Drivers of overloaded pins are upsized on the extracted parasitics, a
# step at a time, for the given number of rounds. A buffered net keeps its
# old parasitics, so its pin is buffered once only.
proc ::trk::upsize_overloaded {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    foreach name [::trk::overloaded_pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $pin] != 1} {
          continue
        }
      }
      dict set drivers [get_full_name $pin] 1
    }
    set changed 0
    foreach pin_name [dict keys $drivers] {
      if {[dict exists $::trk::buffered $pin_name]} {
        continue
      }
      set name [file dirname $pin_name]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
      }
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        puts "trk: $pin_name left as it is"
        continue
      }
      set master ""
      if {![[$inst getMaster] isBlock]} {
        set master [::trk::larger_master [[$inst getMaster] getName]]
      }
      if {$master ne ""} {
        puts "trk: $name [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
      } else {
        # a macro's or the largest cell's output gets a buffer at its pin
        set index [incr ::trk::load_buffers]
        set buffer [::trk::buffer_at_pin [$inst findITerm [file tail $pin_name]] trk_load_buffer_$index]
        dict set ::trk::buffered $pin_name 1
        puts "trk: $pin_name buffered by [$buffer getName]"
      }
      incr changed
    }
    puts "trk: round $round upsized $changed drivers of overloaded pins"
    if {!$changed} {
      break
    }
  }
}

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
proc ::trk::cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [::trk::cell_state $inst]
}

# repair
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Routed wires came out up to 15% over the repair's estimate of new and
# changed nets (the state sram's read data at 72 fF against 64), so the
# repair keeps a margin on capacitance and slew.
# The second round only resizes, since a second timing repair stopped the
# slice of run 12 (RSZ-0074).
# A hold round repairs hold alone and keeps setup above its margin.
if {[info exists ::env(TRK_ECO_HOLD)]} {
  repair_timing_helper -hold
} elseif {![info exists ::env(TRK_ECO_RESIZE_ONLY)]} {
  repair_design -cap_margin 20 -slew_margin 20
  source $::env(TRK_ROOT)/flow/lib/rebuffer_chains.tcl
  repair_timing_helper -setup

  # Buffers removed inside the incremental route leave the merged net with
  # segments that miss its pins (GRT-0703 at the top in run 17), so the
  # changed nets are routed first and a new incremental route is opened.
  if {[llength [::trk::remove_rebuffer_chains 3 1]]} {
    global_route -end_incremental
    global_route -start_incremental
    ::trk::remove_rebuffer_chains 3
    repair_timing_helper -setup -skip_buffering
  }
  repair_timing_helper -hold
}

# Routed nets that detour round the macros can exceed the capacitance or
# slew limit while repair_design's placement estimate passes them (408 fF
# against 300 at a top wire buffer in run 12). Their drivers are upsized on
# the extracted parasitics. A hold round upsizes them too, since the
# closing check fails on them; a larger driver can take hold slack back,
# which that check reads again.
::trk::upsize_overloaded 3

# A gate that the kit has in one strength only (sg13g2_a221oi_1,
# sg13g2_o21ai_1) can be left driving a long wire that no resize reaches,
# and repair_timing failed to buffer such nets (RSZ-0075): in run 37 an
# a221oi_1 took 1.18 ns into u_out's output register at 1.39 ns of slew.
# The third round puts a buffer beside each such driver on a path that
# misses the margin.
proc ::trk::buffer_slow_drivers {margin slew_limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slew_max] > $slew_limit} {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }
  set added 0
  foreach name [dict keys $drivers] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffer_name "trk_slow_driver_$added"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set feed [odb::dbNet_create $block "${buffer_name}_in"]
    $iterm disconnect
    $iterm connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "trk: buffered $name ($cell)"
    incr added
  }
  puts "trk: $added slow drivers buffered"
}

if {[info exists ::env(TRK_ECO_SLOW_DRIVERS)]} {
  ::trk::buffer_slow_drivers 0.1 0.35
}

# The first round's rerouted nets can come out slower than its estimate,
# since it times the nets that it creates or changes without parasitics
# (top, run 18: +0.075 ns estimated, -0.499 ns on the next extraction;
# slice, run 22: +0.092 and -0.487 ns, a single-strength fanout buffer on
# the input unit's select tree), so the second round at both levels also
# resizes gates on setup paths, on that extraction. It neither adds nor
# removes a buffer, so every net keeps its extracted parasitics.
if {[info exists ::env(TRK_ECO_RESIZE_ONLY)]} {
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
detailed_placement
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires and is routed
# again, since the router keeps wires whose pins are no longer under them.
set nets [dict create]
foreach inst [$block getInsts] {
  set now [::trk::cell_state $inst]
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

# rerouted long nets break antenna rules again
# The kit's deck read 200.3 on a gate that OpenROAD's check passed (run 34),
# so one repair keeps a margin of 5% under the ratio.
if {[repair_antennas -ratio_margin 5]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/$::env(TRK_ECO).odb
write_sdc $::env(RESULTS_DIR)/$::env(TRK_ECO).sdc
