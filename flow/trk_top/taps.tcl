source $::env(TRK_ROOT)/flow/trk_top/margins.tcl

# Supply taps from the chip ring sit on TopMetal2 at the north and south
# edges. A tap of the outer rail's net runs straight into that rail. A tap
# of the inner rail's net drops to TopMetal1 under the outer rail and comes
# up again into the inner rail, so VDD and VSS never cross on one layer.
set block [::trk::block]
set tech [[ord::get_db] getTech]
set top2 [$tech findLayer TopMetal2]
set top1 [$tech findLayer TopMetal1]
set via [$tech findVia TopVia2EWNS]
lassign [::trk::die_box] die_x1 die_y1 die_x2 die_y2
lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
set tap_width 10.0
set pad_depth 3.0
set via_pitch 2.86

# a net's TopMetal2 rail beyond the core on one edge, the longest shape
# there, since the taps drawn before add short ones
proc ::trk::ring_side {net edge} {
  lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
  set found {}
  set longest 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y1 [::trk::um [$sbox yMin]]
      set y2 [::trk::um [$sbox yMax]]
      set length [expr {[$sbox xMax] - [$sbox xMin]}]
      if {(($edge eq "north" && $y1 >= $core_y2) || ($edge eq "south" && $y2 <= $core_y1)) && $length > $longest} {
        set found [list $y1 $y2]
        set longest $length
      }
    }
  }
  if {$found eq ""} {
    error "trk: no TopMetal2 rail of [$net getName] on the $edge edge"
  }
  return $found
}

# The other net's TopMetal1 feeds from the slices' straps to its outer rail
# would short a stub that drops under that rail, so any feed or TopVia2
# beyond the core within spacing of the stub is taken out. The slice strap
# keeps its TopMetal2 straps.
proc ::trk::clear_top1 {net x1 y1 x2 y2} {
  lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
  set gap 2.0
  set removed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || ![string match TopVia2* [$via getName]]} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set box_x1 [::trk::um [$sbox xMin]]
      set box_y1 [::trk::um [$sbox yMin]]
      set box_x2 [::trk::um [$sbox xMax]]
      set box_y2 [::trk::um [$sbox yMax]]
      if {$box_x2 <= $x1 - $gap || $box_x1 >= $x2 + $gap || $box_y2 <= $y1 - $gap || $box_y1 >= $y2 + $gap} {
        continue
      }
      if {$box_y2 <= $core_y2 && $box_y1 >= $core_y1} {
        continue
      }
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  return $removed
}

# plan positions, north over the full width and south short of the keep-out
set width [expr {$die_x2 - $die_x1}]
set taps {}
foreach {index name} {0 VDD 1 VSS 2 VDD 3 VSS 4 VDD} {
  lappend taps north $index $name [expr {$die_x1 + ($index + 0.5) * $width / 5.0}]
}
foreach {index name} {0 VSS 1 VDD 2 VSS 3 VDD 4 VSS} {
  lappend taps south $index $name [expr {$die_x1 + ($index + 0.5) * ($width - $::trk::keepout) / 5.0}]
}

foreach {edge index name x} $taps {
  set net [$block findNet $name]
  set other [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
  lassign [::trk::ring_side $net $edge] ring_y1 ring_y2
  lassign [::trk::ring_side $other $edge] other_y1 other_y2
  set x1 [expr {$x - $tap_width / 2.0}]
  set x2 [expr {$x + $tap_width / 2.0}]
  set outer [expr {$edge eq "north" ? $ring_y1 > $other_y1 : $ring_y1 < $other_y1}]
  if {$edge eq "north"} {
    set pad [list [expr {$die_y2 - $pad_depth}] $die_y2]
  } else {
    set pad [list $die_y1 [expr {$die_y1 + $pad_depth}]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  if {$outer} {
    if {$edge eq "north"} {
      set pin [list $ring_y1 $die_y2]
    } else {
      set pin [list $die_y1 $ring_y2]
    }
    ::trk::rect $swire $top2 $x1 [lindex $pin 0] $x2 [lindex $pin 1]
  } else {
    set pin $pad
    ::trk::rect $swire $top2 $x1 [lindex $pad 0] $x2 [lindex $pad 1]
    if {$edge eq "north"} {
      set stub [list $ring_y1 [lindex $pad 1]]
    } else {
      set stub [list [lindex $pad 0] $ring_y2]
    }
    set removed [::trk::clear_top1 $other $x1 [lindex $stub 0] $x2 [lindex $stub 1]]
    if {$removed > 0} {
      puts [format "trk: %d shapes of %s cleared from the %s tap at %.1f um" $removed [$other getName] $name $x]
    }
    ::trk::rect $swire $top1 $x1 [lindex $stub 0] $x2 [lindex $stub 1]
    ::trk::vias $swire $via $x1 [lindex $pad 0] $x2 [lindex $pad 1] $via_pitch
    ::trk::vias $swire $via $x1 $ring_y1 $x2 $ring_y2 $via_pitch
  }
  set bterm [odb::dbBTerm_create $net "${name}_${edge}_$index"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top2 [::trk::dbu $x1] [::trk::dbu [lindex $pin 0]] \
    [::trk::dbu $x2] [::trk::dbu [lindex $pin 1]]
  $bpin setPlacementStatus FIRM
  puts [format "trk: tap %s at %.1f um on the %s edge" $name $x $edge]
}
