# Port registers near their clock's mean arrival.
#
# Signoff holds each clock's registers on port paths within 0.5 ns of the
# clock's mean arrival at every corner (with macros), the mean over all the
# clock's registers from which the port budgets count (the signoff helper's
# mean_clock_arrival). In run 18 four NCO merge output registers arrived
# 0.509 ns after that mean at the slow corner, at the far end of the
# merge's leaves, and in run 22 27 of them up to 0.582 ns after it; the
# flow then balanced them against the mean of the port registers alone,
# one level up at most.
#
# In run 23's tree the NCO merge's leaves at the west end of the middle
# band hang 800 to 900 um west of their tree buffer, and the buffering of
# long clock wires (post_cts.tcl) put a chain of four wire buffers on that
# wire, a sg13g2_buf_2 and two sg13g2_buf_8 among them, 0.83 ns from the
# tree buffer to the leaves' input at the slow corner. Moving registers
# onto the chain's nets then loaded its weak buffers and made the leaves
# below them later still (0.695 ns after the mean on
# u_nco_merge.skid_data[61] on the flow's estimate).
#
# So, after the tree, each wire buffer on a port register's clock path is
# first made a sg13g2_buf_16. Then each port register that arrives more
# than the margin after the clock's mean is moved from its leaf to a net
# higher up the tree, one level at a time up to port_levels levels, until a
# level with a free load puts it within the margin of the mean. It stays on
# the level that puts it nearest the mean, and no move puts it more than
# twice the margin before the mean. The moves are made in port_passes
# passes, each from new arrivals, since a move loads the net above.

source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl

namespace eval ::trk {
  # the port groups of each clock, as in the constraints' port budgets
  variable port_groups {
    clk_core {dump_* nco_*}
    clk_fab {ahb_*}
  }
  variable port_margin 0.15
  variable port_levels 3
  variable port_passes 3
  variable port_wire_buffer sg13g2_buf_16
}

if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# the clock's mean arrival over all its registers at the slow corner, in
# seconds, as signoff's port budgets take it
proc ::trk::clock_mean {clock_name} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  dict for {corner time} $means {
    if {[string match slow* $corner]} {
      return $time
    }
  }
  error "trk: no mean arrival of $clock_name at the slow corner"
}

# the buffer that drives a clock net and the net at its input, or "" at
# the root or at a gate
proc ::trk::net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![::trk::is_buffer $driver]} {
        return ""
      }
      set parent [[$driver findITerm A] getNet]
      return [expr {$parent eq "NULL" ? "" : $parent}]
    }
  }
  return ""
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

# Wire buffers that the buffering of long clock wires put on the clock
# paths of the registers are made port_wire_buffer; returns their count.
proc ::trk::upsize_wire_buffers {registers} {
  variable port_wire_buffer
  set master [[ord::get_db] findMaster $port_wire_buffer]
  set seen [dict create]
  set count 0
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    while {$net ne "" && $net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![::trk::is_buffer $driver] || [dict exists $seen [$driver getName]]} {
        break
      }
      dict set seen [$driver getName] 1
      if {[regexp {^(wire|max_length)[0-9]+$} [$driver getName]]
          && [[$driver getMaster] getName] ne $port_wire_buffer} {
        $driver swapMaster $master
        incr count
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $count
}

proc ::trk::balance_port_registers {} {
  variable port_groups
  variable port_margin
  variable port_levels
  variable port_passes
  set block [ord::get_db_block]
  set margin [expr {$port_margin * 1e-9}]
  dict for {clock_name patterns} $port_groups {
    set registers [::trk::port_registers $patterns]
    if {![llength $registers]} {
      error "trk: no port registers of $clock_name found"
    }
    set upsized [::trk::upsize_wire_buffers $registers]
    estimate_parasitics -placement
    set arrivals [::trk::port_arrivals $registers $clock_name]
    if {![dict size $arrivals]} {
      error "trk: no port registers of $clock_name found"
    }
    set mean [::trk::clock_mean $clock_name]
    set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set times [dict values $arrivals]
    puts [format "trk: %s mean arrival %.3f ns, its %d port registers' %.3f ns, %.3f to %.3f ns from the mean after %d wire buffers made %s" \
      $clock_name [expr {$mean * 1e9}] [dict size $arrivals] [expr {$port_mean * 1e9}] \
      [expr {([tcl::mathfunc::min {*}$times] - $mean) * 1e9}] \
      [expr {([tcl::mathfunc::max {*}$times] - $mean) * 1e9}] $upsized $::trk::port_wire_buffer]
    set moved 0
    for {set pass 0} {$pass < $port_passes} {incr pass} {
      if {$pass} {
        set arrivals [::trk::port_arrivals $registers $clock_name]
        set mean [::trk::clock_mean $clock_name]
      }
      set kept 0
      dict for {name time} $arrivals {
        if {$time - $mean <= $margin} {
          continue
        }
        set clk [[$block findInst $name] findITerm CLK]
        set leaf [$clk getNet]
        set best $leaf
        set best_time $time
        set net $leaf
        set tried 0
        for {set level 1} {$level <= $port_levels} {incr level} {
          set net [::trk::net_above $net]
          if {$net eq "" || [llength [$net getBTerms]]} {
            break
          }
          if {[::trk::load_count $net] >= 8} {
            continue
          }
          $clk disconnect
          $clk connect $net
          set tried 1
          estimate_parasitics -placement
          sta::worst_slack_cmd max
          set now [::trk::slow_arrival [$block findInst $name] $clock_name]
          $clk disconnect
          $clk connect $best
          if {$now eq "" || $mean - $now > 2 * $margin} {
            break
          }
          if {abs($now - $mean) < abs($best_time - $mean)} {
            set best $net
            set best_time $now
            $clk disconnect
            $clk connect $best
          }
          if {$now - $mean <= $margin} {
            break
          }
        }
        if {$tried} {
          estimate_parasitics -placement
        }
        if {$best eq $leaf} {
          incr kept
          continue
        }
        puts [format "trk: %s %s from %.3f to %.3f ns after the mean, on %s" $clock_name $name \
          [expr {($time - $mean) * 1e9}] [expr {($best_time - $mean) * 1e9}] [$best getName]]
        incr moved
      }
    }
    estimate_parasitics -placement
    set mean [::trk::clock_mean $clock_name]
    set arrivals [::trk::port_arrivals $registers $clock_name]
    set times [dict values $arrivals]
    puts [format "trk: %s %d port registers, %.3f to %.3f ns from the mean; %d moved up the tree, %d left" \
      $clock_name [dict size $arrivals] \
      [expr {([tcl::mathfunc::min {*}$times] - $mean) * 1e9}] \
      [expr {([tcl::mathfunc::max {*}$times] - $mean) * 1e9}] $moved $kept]
  }
}
