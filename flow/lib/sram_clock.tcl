source $::env(TRK_ROOT)/flow/lib/plan.tcl

namespace eval ::trk {
  variable sram_lead 0.4e-9
}

# mean arrival at the slow corner, in seconds, over sta pins
proc ::trk::mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $times {
      if {[dict exists $corners slow]} {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# The input pins that nets reach, breadth first, through any buffers on
# them; the buffers' own inputs are left out.
proc ::trk::loads_through_buffers {nets} {
  set loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[string match sg13g2_buf* [[$other getMaster] getName]]} {
        lappend nets [[$other findITerm X] getNet]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Registers that take an sram's read data. Placement repair may have put
# buffers on the read data nets, and they are followed.
proc ::trk::capture_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  foreach load [::trk::loads_through_buffers $nets] {
    if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      lappend registers [$load getInst]
    }
  }
  return [lsort -unique $registers]
}

proc ::trk::clock_pin {inst pin} {
  return [sta::find_pin "[$inst getName]/$pin"]
}

# Nets of the tree above a register, leaf first. Nets below a clock gate
# are left out, because the sram clock is never gated.
proc ::trk::tree_nets {register} {
  set nets {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} {
      set nets {}
      set input [$driver findITerm CLK]
    } elseif {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
      lappend nets $net
      set input [$driver findITerm A]
    } else {
      break
    }
    set net [$input getNet]
  }
  if {$net ne "NULL"} {
    lappend nets $net
  }
  return $nets
}

proc ::trk::load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Hang an sram's own clock net on a buffer fed from the tree net that puts
# its clock pins closest to sram_lead ahead of the capture registers.
proc ::trk::tap_sram {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set sram_net [$block findNet "${name}_clock"]
  if {$sram_net eq "NULL"} {
    return
  }
  set registers [::trk::capture_registers $inst]
  if {[llength $registers] == 0} {
    error "trk: no capture registers on $name"
  }
  set captures [lmap register $registers {::trk::clock_pin $register CLK}]
  set capture [::trk::mean_arrival $captures]

  # the tree above the capture register nearest the mean
  set nearest ""
  foreach register $registers pin $captures {
    set offset [expr {abs([::trk::mean_arrival [list $pin]] - $capture)}]
    if {$nearest eq "" || $offset < $best} {
      set nearest $register
      set best $offset
    }
  }

  # a buffer beside the clock pins, on the logic side of the macro
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set buffer [odb::dbInst_create $block $master "${name}_clock_tap"]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set macro_box [$inst getBBox]
  set x [$pin_box xMin]
  if {[$pin_box yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMin] - [::trk::dbu 8.0]}]
  } else {
    set y [expr {[$macro_box yMax] + [::trk::dbu 4.0]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $sram_net
  set sram_pin [::trk::clock_pin $inst A_CLK]

  lassign [::trk::tap_ahead $buffer $nearest $capture [list ::trk::mean_arrival [list $sram_pin]] $name] \
    chosen chosen_lead
  puts [format "trk: %s clock from %s, %.3f ns ahead of %d capture registers" \
    $name [$chosen getName] [expr {$chosen_lead * 1e9}] [llength $captures]]
}

# Feed a tap buffer from the tree net above a capture register, walking up
# the tree until the tapped pins, whose arrival the command gives, are
# sram_lead ahead of the capture mean, or as near as the tree allows.
proc ::trk::tap_ahead {buffer nearest capture arrival name} {
  variable sram_lead
  set chosen ""
  set chosen_lead ""
  foreach net [::trk::tree_nets $nearest] {
    if {[::trk::load_count $net] >= 8} {
      continue
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set lead [expr {$capture - [{*}$arrival]}]
    [$buffer findITerm A] disconnect
    if {$chosen eq "" || abs($lead - $sram_lead) < abs($chosen_lead - $sram_lead)} {
      set chosen $net
      set chosen_lead $lead
    }
    if {$lead >= $sram_lead} {
      break
    }
  }
  if {$chosen eq ""} {
    error "trk: no tree net with a free load for $name"
  }
  [$buffer findITerm A] connect $chosen
  return [list $chosen $chosen_lead]
}

# lead of an sram clock pin over the mean of its capture registers
proc ::trk::report_sram {inst} {
  set registers [::trk::capture_registers $inst]
  if {![llength $registers]} {
    return
  }
  sta::worst_slack_cmd max
  set sram [::clock_arrival::at_vertex [lindex [[::trk::clock_pin $inst A_CLK] vertices] 0] rise 1]
  dict for {clock corners} $sram {
    dict for {corner time} $corners {
      set capture {}
      foreach register $registers {
        set times [::clock_arrival::at_vertex [lindex [[::trk::clock_pin $register CLK] vertices] 0] rise 1]
        lappend capture [dict get $times $clock $corner]
      }
      set mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
      puts [format "trk: %s %s A_CLK %.3f ns, %d capture registers %.3f to %.3f ns, lead %.3f ns" \
        [$inst getName] $corner [expr {$time * 1e9}] [llength $capture] \
        [expr {[tcl::mathfunc::min {*}$capture] * 1e9}] [expr {[tcl::mathfunc::max {*}$capture] * 1e9}] \
        [expr {($mean - $time) * 1e9}]]
    }
  }
}

proc ::trk::srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
