proc ::trk::net_of {bterm_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL"} {
    error "trk: no port $bterm_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${bterm_name}_net"]
    $bterm connect $net
  }
  return $net
}

proc ::trk::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# drive an output port from a new net, removing the tie cell that held it
proc ::trk::redrive {bterm_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $bterm_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        error "trk: $bterm_name is driven by [[$iterm getInst] getName], not a tie cell"
      }
    }
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc ::trk::flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc ::trk::serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([::trk::um $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's first stage may feed only its second stage, so the two
# stay next to each other in a chain and a chain never ends between them.
proc ::trk::units {insts} {
  set names {}
  foreach inst $insts {
    dict set names [$inst getName] $inst
  }
  set seconds {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string first stage1 $name] < 0} {
      continue
    }
    set second [string map {stage1 stage2} $name]
    if {[dict exists $names $second]} {
      dict set seconds $name [dict get $names $second]
    }
  }
  set followers [dict values $seconds]
  set units {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $seconds [$inst getName]]} {
      lappend unit [dict get $seconds [$inst getName]]
    }
    lappend units $unit
  }
  return $units
}

# Each chain is {scan_in port, scan_out port, clock}, and the flops of one
# clock are shared out in order along a serpentine through rows. Flops of
# a clock that no chain names (the TAP) get their scan enable tied low.
proc ::trk::stitch {chains} {
  set block [ord::get_db_block]
  set scan_enable [::trk::net_of scan_en]
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]

  # flops by clock
  array set flops {}
  set untied 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops([::trk::flop_clock $inst]) $inst
  }

  # chains
  set chained {}
  foreach clock [lsort -unique [lmap chain $chains {lindex $chain 2}]] {
    set mine [lsearch -all -inline -index 2 $chains $clock]
    if {![info exists flops($clock)]} {
      error "trk: no scan flops on $clock"
    }
    set units [::trk::units $flops($clock)]
    set heads [lmap unit $units {lindex $unit 0}]
    set unit_of {}
    foreach unit $units {
      dict set unit_of [lindex $unit 0] $unit
    }
    set ordered [lmap head [::trk::serpentine $heads 50.0] {dict get $unit_of $head}]
    set count [llength $ordered]
    set parts [llength $mine]
    for {set index 0} {$index < $parts} {incr index} {
      lassign [lindex $mine $index] scan_in scan_out
      set first [expr {$index * $count / $parts}]
      set last [expr {($index + 1) * $count / $parts - 1}]
      set previous [::trk::net_of $scan_in]
      set length 0
      foreach unit [lrange $ordered $first $last] {
        foreach inst $unit {
          [$inst findITerm SCD] connect $previous
          [$inst findITerm SCE] connect $scan_enable
          set previous [::trk::output_net $inst Q]
          incr length
        }
      }
      ::trk::redrive $scan_out $previous
      puts "trk: chain $scan_in to $scan_out on $clock, $length flops"
    }
    lappend chained $clock
  }

  # flops left out
  foreach clock [array names flops] {
    if {$clock in $chained} {
      continue
    }
    foreach inst $flops($clock) {
      set tie [odb::dbInst_create $block $tie_master "[$inst getName]_scan_tie"]
      lassign [$inst getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block "[$inst getName]_scan_off"]
      [$tie findITerm L_LO] connect $net
      [$inst findITerm SCE] connect $net
      [$inst findITerm SCD] connect $net
    }
    puts "trk: [llength $flops($clock)] flops on '$clock' left out of the chains"
  }
}
