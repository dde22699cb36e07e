# Port registers near their clock's mean arrival.
#
# Signoff holds each clock's registers on port paths within 0.5 ns of
# their mean arrival at every corner (with macros). In run 18 four NCO merge
# output registers arrived 0.509 ns after the mean of clk_core's 196 port
# registers at the slow corner, at the far end of the merge's leaves. After
# the tree, each port register that arrives more than the margin after the
# mean of its clock's port registers is moved from its leaf to the net that
# drives the leaf's buffer, one level up the tree, where that net has a
# free load. A move that would put the register more than the margin before
# the mean is taken back.

source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl

namespace eval ::trk {
  # the port groups of each clock, as in the constraints' port budgets
  variable port_groups {
    clk_core {dump_* nco_*}
    clk_fab {ahb_*}
  }
  variable port_margin 0.2
}

# registers whose data comes from, or goes to, the ports of the patterns
proc ::trk::port_registers {patterns} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} {
        dict set names [get_full_name $inst] 1
      }
    }
  }
  set registers {}
  foreach name [dict keys $names] {
    # the database keeps the escaped name of a register in a bus
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

# clock arrival of a register at the slow corner, in seconds
proc ::trk::slow_arrival {register clock_name} {
  set pin [sta::find_pin "[$register getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "trk: no clock pin on [$register getName]"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock_name]} {
    return ""
  }
  dict for {corner time} [dict get $times $clock_name] {
    if {[string match slow* $corner]} {
      return $time
    }
  }
  return ""
}

proc ::trk::port_arrivals {registers clock_name} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach register $registers {
    set time [::trk::slow_arrival $register $clock_name]
    if {$time ne ""} {
      dict set arrivals [$register getName] $time
    }
  }
  return $arrivals
}

proc ::trk::balance_port_registers {} {
  variable port_groups
  variable port_margin
  set block [ord::get_db_block]
  set margin [expr {$port_margin * 1e-9}]
  dict for {clock_name patterns} $port_groups {
    set registers [::trk::port_registers $patterns]
    estimate_parasitics -placement
    set arrivals [::trk::port_arrivals $registers $clock_name]
    if {![dict size $arrivals]} {
      error "trk: no port registers of $clock_name found"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set moved 0
    set kept 0
    dict for {name time} $arrivals {
      if {$time - $mean <= $margin} {
        continue
      }
      set clk [[$block findInst $name] findITerm CLK]
      set leaf [$clk getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![::trk::is_buffer $driver]} {
        incr kept
        continue
      }
      set parent [[$driver findITerm A] getNet]
      if {$parent eq "NULL" || [::trk::load_count $parent] >= 8} {
        incr kept
        continue
      }
      $clk disconnect
      $clk connect $parent
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set now [::trk::slow_arrival [$block findInst $name] $clock_name]
      if {$now eq "" || $mean - $now > $margin} {
        $clk disconnect
        $clk connect $leaf
        incr kept
        continue
      }
      puts [format "trk: %s %s from %.3f to %.3f ns after the port mean" $clock_name $name \
        [expr {($time - $mean) * 1e9}] [expr {($now - $mean) * 1e9}]]
      incr moved
    }
    estimate_parasitics -placement
    set arrivals [::trk::port_arrivals $registers $clock_name]
    set times [dict values $arrivals]
    puts [format "trk: %s %d port registers, mean %.3f ns, %.3f to %.3f ns from it; %d moved up a level, %d left" \
      $clock_name [dict size $arrivals] [expr {$mean * 1e9}] \
      [expr {([tcl::mathfunc::min {*}$times] - $mean) * 1e9}] \
      [expr {([tcl::mathfunc::max {*}$times] - $mean) * 1e9}] $moved $kept]
  }
}
