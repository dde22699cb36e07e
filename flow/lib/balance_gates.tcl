# The tree builder puts the clock gates on a coarse tree of their own and
# balances it against the registers' tree only roughly: in run 12 the
# registers behind the slice's average gates were clocked about 0.45 ns
# before the free registers at the slow corner, which cost the path from
# u_disc.noise_channel into the noise averages that much of its 8.333 ns.
# After the tree is built, each gate whose registers are early by more
# than a tolerance gets clock buffers in front of its clock pin.

source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

namespace eval ::trk {
  variable gate_tolerance 0.06e-9
  variable gate_buffer sg13g2_buf_8
  variable gate_delay_max 8

  # The path from u_in into the first stage of u_disc's divider is the
  # slice's longest, and with the tree of sg13g2_buf_4 leaves it missed by
  # 0.06 to 0.09 ns (runs 34 and 35), while the stages pass 0.13 ns and
  # more to each other and 0.91 ns out of the last. The stages' gates are
  # therefore clocked later than the free registers by this much.
  variable gate_skew {u_disc.g_stage*.u_gate.u_cell 0.2e-9}
}

proc ::trk::gate_target {name} {
  variable gate_skew
  foreach {pattern skew} $gate_skew {
    if {[string match $pattern $name]} {
      return $skew
    }
  }
  return 0.0
}

proc ::trk::is_gate {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]}]
}

# the clock gate above a register clock pin, through buffers and
# inverters, or "" for a free register
proc ::trk::gate_above {iterm cache_name} {
  upvar $cache_name cache
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[dict exists $cache $key]} {
      set gate [dict get $cache $key]
      break
    }
    lappend seen $key
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      set gate ""
      break
    }
    if {[::trk::is_gate $driver]} {
      set gate $driver
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set gate ""
      break
    }
  }
  if {$net eq "NULL"} {
    set gate ""
  }
  foreach key $seen {
    dict set cache $key $gate
  }
  return $gate
}

# mean slow-corner arrival of the free registers and of each gate's
# registers, as {free {gate mean ...}}
proc ::trk::gate_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set iterms [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && ![::trk::is_gate $inst]} {
      set pin [sta::find_pin "[$inst getName]/CLK"]
      if {$pin ne "NULL"} {
        dict set iterms $pin $iterm
      }
    }
  }
  set cache [dict create]
  set free {}
  set gated [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $corners slow] || ![dict exists $iterms $pin]} {
      continue
    }
    set time [dict get $corners slow]
    set iterm [dict get $iterms $pin]
    set gate [::trk::gate_above $iterm cache]
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gated [$gate getName] $time
    }
  }
  set result [dict create]
  dict for {gate times} $gated {
    dict set result $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {![llength $free]} {
    return [list "" $result]
  }
  return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] $result]
}

# one clock buffer in front of a gate's clock pin, beside the gate
proc ::trk::delay_gate {gate index} {
  variable gate_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_buffer]
  set name "trk_gate_delay_[$gate getName]_$index"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  $clock_pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc ::trk::balance_gates {} {
  variable gate_tolerance
  variable gate_delay_max
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set clock_name [get_name $clock]
    set added [dict create]
    set step 0.1e-9
    for {set pass 0} {$pass < 3} {incr pass} {
      estimate_parasitics -placement
      lassign [::trk::gate_arrivals $clock] free gates
      if {$free eq "" || ![dict size $gates]} {
        puts "trk: $clock_name has no gated registers to balance"
        break
      }
      set moved 0
      set worst 0.0
      dict for {name mean} $gates {
        set early [expr {$free + [::trk::gate_target $name] - $mean}]
        set worst [expr {max($worst, $early)}]
        if {$early <= $gate_tolerance} {
          continue
        }
        set have [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        set more [expr {max(1, int(round($early / $step)))}]
        set more [expr {min($more, $gate_delay_max - $have)}]
        if {$more <= 0} {
          continue
        }
        set gate [[ord::get_db_block] findInst $name]
        for {set i 0} {$i < $more} {incr i} {
          ::trk::delay_gate $gate [expr {$have + $i}]
        }
        dict set added $name [expr {$have + $more}]
        incr moved $more
      }
      puts [format "trk: %s pass %d free registers at %.3f ns, %d gates, worst gate %.3f ns early, %d buffers added" \
        $clock_name $pass [expr {$free * 1e9}] [dict size $gates] [expr {$worst * 1e9}] $moved]
      if {!$moved} {
        break
      }
    }
    if {$free ne "" && [dict size $gates]} {
      estimate_parasitics -placement
      lassign [::trk::gate_arrivals $clock] free gates
      set spread {}
      dict for {name mean} $gates {
        lappend spread [expr {($mean - $free - [::trk::gate_target $name]) * 1e9}]
      }
      puts [format "trk: %s gates' registers from %.3f to %.3f ns against their targets, %d buffers in all" \
        $clock_name [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
        [tcl::mathop::+ 0 {*}[dict values $added]]]
    }
  }
}
