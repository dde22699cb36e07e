source $::env(TRK_ROOT)/flow/trk_top/plan.tcl
source $::env(TRK_ROOT)/flow/lib/scan_replace.tcl

lassign [::trk::die_box] die_x1 die_y1 die_x2 die_y2
lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
set slice [[ord::get_db] findMaster trk_slice]
set slice_width [::trk::um [$slice getWidth]]
set slice_height [::trk::um [$slice getHeight]]

# Slices in two rows around the middle band. A slice's port edge is its
# south edge, so the south row is mirrored to face the band too.
set west_x $core_x1
set east_x [expr {$core_x1 + $slice_width + $::trk::channel}]
set south_y $core_y1
set north_y [expr {$core_y2 - $slice_height}]
::trk::place [::trk::find_macro u_slice_0] $west_x $north_y R0
::trk::place [::trk::find_macro u_slice_1] $west_x $south_y MX
::trk::place [::trk::find_macro u_slice_2] $east_x $north_y R0
::trk::place [::trk::find_macro u_slice_3] $east_x $south_y MX
set band_y1 [expr {$south_y + $slice_height}]
set band_y2 $north_y
set band_x2 [expr {$east_x + $slice_width}]

# The grid leaves no rail within its 4 um halo of a slice, so the band's row
# next to each slice row would have no VDD rail (PSM-0069) and is removed.
set halo 4.0
::trk::cut_rows_in $west_x $band_y1 $band_x2 [expr {$band_y1 + $halo}]
::trk::cut_rows_in $west_x [expr {$band_y2 - $halo}] $band_x2 $band_y2

# The snapshot srams stack at the band's east end beside the ahb slave,
# under the slices' bank odd, where the slices have no pins. Port A is
# written from the core side and port B read from the fabric side, and
# their pins face each other across the band.
set snap_1 [::trk::find_macro *u_snap_1*]
set snap_width [::trk::um [[$snap_1 getMaster] getWidth]]
set snap_height [::trk::um [[$snap_1 getMaster] getHeight]]
::trk::place $snap_1 [expr {$band_x2 - $snap_width}] [expr {$band_y2 - $snap_height}] R0
::trk::place [::trk::find_macro *u_snap_0*] [expr {$band_x2 - $snap_width}] $band_y1 MX

# Areas free of cells lose their rows instead of getting placement
# blockages. Global placement counts every blockage of the die as fixed
# area inside a fence, which left the AHB slave's fence below zero free
# area and diverged (GPL-0302, GPL-0307).

# The channel between the slice columns carries routing and two wide
# supply straps, and its rows beside the slices would get no grid.
set channel_x1 [expr {$west_x + $slice_width}]
set channel_x2 [expr {$channel_x1 + $::trk::channel}]
::trk::cut_rows_in $channel_x1 $core_y1 $channel_x2 $band_y1
::trk::cut_rows_in $channel_x1 $band_y2 $channel_x2 $core_y2

# channels beside the srams
set channel $::trk::macro_channel
foreach name {*u_snap_0* *u_snap_1*} {
  lassign [::trk::inst_box [::trk::find_macro $name]] x1 y1 x2 y2
  ::trk::cut_rows_in [expr {$x1 - $channel}] $y1 $x1 $y2
  puts [format "trk: no rows in %.2f %.2f %.2f %.2f (west of %s)" [expr {$x1 - $channel}] $y1 $x1 $y2 $name]
}

# The keep-out for the process monitor at the die's south east corner
# holds no cells, no srams and nothing below TopMetal2.
set keepout $::trk::keepout
set x1 [expr {$die_x2 - $keepout}]
set y2 [expr {$die_y1 + $keepout}]
::trk::cut_rows_in $x1 $die_y1 $die_x2 [expr {$y2 + $::trk::row_height}]
puts [format "trk: no rows in %.2f %.2f %.2f %.2f (process monitor)" $x1 $die_y1 $die_x2 $y2]
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} {
    continue
  }
  odb::dbObstruction_create [::trk::block] $layer [::trk::dbu $x1] [::trk::dbu $die_y1] \
    [::trk::dbu $die_x2] [::trk::dbu $y2]
}

# A unit is guided into its place by a region that global placement keeps
# its group in. The group holds the unit's registers and every gate fed
# only by the unit's input ports, those registers and gates already taken,
# so its decode goes in with it. The resizer stops on high-fanout nets that
# enter a region (RSZ-2008 on the fabric reset), and detailed placement
# keeps every other cell out of any region (DPL-0036). Global placement
# therefore runs without timing at this level, and the guides are removed
# as soon as it is done.
proc ::trk::fed_by {inst members ports} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    incr inputs
    set driven 0
    foreach bterm [$net getBTerms] {
      if {[string match $ports [$bterm getName]]} {
        set driven 1
      }
    }
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && [dict exists $members [[$source getInst] getName]]} {
        set driven 1
      }
    }
    if {!$driven} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

proc ::trk::is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  foreach pattern {*df* *dl* *lgcp* *tie*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc ::trk::guide {name prefix ports x1 y1 x2 y2} {
  set block [::trk::block]
  set members [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]]} {
      dict set members [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set registers [dict size $members]
  foreach bterm [$block getBTerms] {
    if {[string match $ports [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[::trk::fed_by $inst $members $ports]} {
        dict set members [$inst getName] $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }

  set fed [expr {[dict size $members] - $registers}]

  # The gates in the registers' input cones go in too. Left out, the queue
  # and merge multiplexers of the early top spread along the whole band and
  # overflowed its horizontal tracks (185,261 at global route).
  set pending [dict values $members]
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE GATE}} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [dict exists $members [$driver getName]] || ![::trk::is_gate $driver]} {
          continue
        }
        dict set members [$driver getName] $driver
        lappend pending $driver
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [::trk::dbu $x1] [::trk::dbu $y1] [::trk::dbu $x2] [::trk::dbu $y2]
  set group [odb::dbGroup_create $region $name]
  dict for {member inst} $members {
    $group addInst $inst
  }
  puts [format "trk: guide %s at %.2f %.2f %.2f %.2f, %d registers, %d gates fed by them and %d in their input cones" \
    $name $x1 $y1 $x2 $y2 $registers $fed [expr {[dict size $members] - $registers - $fed}]]
}

# AHB slave in the east band under the ahb_ pins
set east_band_x1 [expr {$east_x + $slice_width}]
::trk::guide ahb_slave u_ahb_regs.* ahb_* [expr {$east_band_x1 + 80.0}] [expr {$core_y2 - 300.0}] \
  [expr {$core_x2 - 40.0}] [expr {$core_y2 - 60.0}]

# The cfg bridge's registers that take AHB write data and address are port
# registers of clk_fab too. Placed with the bridge in the band they were
# clocked 0.85 ns after the AHB slave's (run 13), so they join its guide.
proc ::trk::port_fed {inst ports depth} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match $ports [$bterm getName]]} {
        return 1
      }
    }
    if {$depth == 0} {
      continue
    }
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && [::trk::is_gate [$source getInst]] && \
          [::trk::port_fed [$source getInst] $ports [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set ahb_group [[::trk::block] findGroup ahb_slave]
set bridge_registers 0
foreach inst [[::trk::block] getInsts] {
  if {![string match u_cfg_bridge.* [$inst getName]] || [::trk::is_gate $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[::trk::port_fed $inst ahb_* 2]} {
    $ahb_group addInst $inst
    incr bridge_registers
  }
}
puts "trk: $bridge_registers cfg bridge registers fed by ahb_ ports join the AHB slave's guide"

# Dump distribution sits at the band's west end, beside the dump_ pins.
# Packed into 480 um it overflowed global route horizontally by up to 5 of
# 22 tracks a tile, so it is given 800 um.
::trk::guide dump_distribution u_dump_dist.* dump_* [expr {$core_x1 + 20.0}] [expr {$band_y1 + 20.0}] \
  [expr {$core_x1 + 820.0}] [expr {$band_y2 - 20.0}]

# the NCO merge beside it, toward the nco_ pins, which the slices' streams
# would otherwise pull to the middle of the band
::trk::guide nco_merge u_nco_merge.* nco_* [expr {$core_x1 + 840.0}] [expr {$band_y1 + 20.0}] \
  [expr {$core_x1 + 1140.0}] [expr {$band_y2 - 20.0}]
