source $::env(TRK_ROOT)/flow/trk_top/plan.tcl

# Vertical current runs in the top's own regions. In the east and west ring
# margins VDD runs on TopMetal1 over the full width and VSS on TopMetal2
# beside the core's TopMetal2 straps, which therefore end early (VSS) or
# drop onto the TopMetal1 strap (VDD). The north and south margins hold two
# TopMetal2 rails each, VDD outside in the north and VSS outside in the
# south, and the channel two TopMetal1 straps. No net crosses the other on
# one layer.
set block [::trk::block]
set tech [[ord::get_db] getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
lassign [::trk::die_box] die_x1 die_y1 die_x2 die_y2
lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
set edge 4.0
set rail 10.0
set gap 4.0
set via_pitch 2.86
set margin $::trk::margin
set keepout $::trk::keepout

proc ::trk::rect {swire layer x1 y1 x2 y2} {
  odb::dbSBox_create $swire $layer [::trk::dbu $x1] [::trk::dbu $y1] [::trk::dbu $x2] [::trk::dbu $y2] STRIPE
}

proc ::trk::vias {swire via x1 y1 x2 y2 pitch} {
  for {set x [expr {$x1 + 1.0}]} {$x <= $x2 - 1.0} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y1 + 1.0}]} {$y <= $y2 - 1.0} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $swire $via [::trk::dbu $x] [::trk::dbu $y] STRIPE
    }
  }
}

# the grid's stripes on one layer, as {net x1 y1 x2 y2} in um
proc ::trk::stripes {layer_name} {
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[[::trk::block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend found [list $name [::trk::um [$sbox xMin]] [::trk::um [$sbox yMin]] \
          [::trk::um [$sbox xMax]] [::trk::um [$sbox yMax]]]
      }
    }
  }
  return $found
}

# channel, built after the grid, which was kept out of it
set slice [[ord::get_db] findMaster trk_slice]
set channel_x1 [expr {$core_x1 + [::trk::um [$slice getWidth]]}]
set channel_x2 [expr {$channel_x1 + $::trk::channel}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box xMin] == [::trk::dbu $channel_x1]} {
    odb::dbObstruction_destroy $obstruction
  }
}
set half [expr {$::trk::channel / 2.0}]
set verticals [list \
  VDD [expr {$channel_x1 + 1.5}] [expr {$channel_x1 + $half - 1.5}] $die_y1 $die_y2 \
  VSS [expr {$channel_x1 + $half + 1.5}] [expr {$channel_x2 - 1.5}] $die_y1 $die_y2]

# TopMetal1 stripes of the bands reach the rails
foreach stripe [::trk::stripes TopMetal1] {
  lassign $stripe name x1 y1 x2 y2
  if {$y2 >= $core_y2 - 0.01 || $y1 <= $core_y1 + 0.01} {
    lappend verticals $name $x1 $x2 [expr {$y1 <= $core_y1 + 0.01 ? $die_y1 : $y1}] \
      [expr {$y2 >= $core_y2 - 0.01 ? $die_y2 : $y2}]
  }
}

# rails; north VDD outside, south VSS outside, south pair ends at the keep-out
set north_outer [list [expr {$die_y2 - $edge - $rail}] [expr {$die_y2 - $edge}]]
set north_inner [list [expr {$die_y2 - $edge - 2.0 * $rail - $gap}] [expr {$die_y2 - $edge - $rail - $gap}]]
set south_outer [list [expr {$die_y1 + $edge}] [expr {$die_y1 + $edge + $rail}]]
set south_inner [list [expr {$die_y1 + $edge + $rail + $gap}] [expr {$die_y1 + $edge + 2.0 * $rail + $gap}]]
set south_end [expr {$die_x2 - $keepout - $edge}]
set west_vss_x2 [expr {$core_x1 - 21.0}]
set east_vss_x1 [expr {$core_x2 + 21.0}]
set west_drop_x1 [expr {$core_x1 - 17.0}]
set east_drop_x2 [expr {$core_x2 + 17.0}]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
::trk::rect $vdd_wire $top2 [expr {$die_x1 + $edge}] [lindex $north_outer 0] \
  [expr {$die_x2 - $edge}] [lindex $north_outer 1]
::trk::rect $vss_wire $top2 [expr {$die_x1 + $edge}] [lindex $north_inner 0] \
  [expr {$die_x2 - $edge}] [lindex $north_inner 1]
::trk::rect $vss_wire $top2 [expr {$die_x1 + $edge}] [lindex $south_outer 0] \
  $south_end [lindex $south_outer 1]
::trk::rect $vdd_wire $top2 $west_drop_x1 [lindex $south_inner 0] $south_end [lindex $south_inner 1]

# ring margins
set east_y1 [expr {$die_y1 + $keepout + $edge}]
::trk::rect $vdd_wire $top1 [expr {$die_x1 + $edge}] [expr {$die_y1 + $edge}] \
  [expr {$core_x1 - $edge}] [expr {$die_y2 - $edge}]
::trk::rect $vss_wire $top2 [expr {$die_x1 + $edge}] [expr {$die_y1 + $edge}] \
  $west_vss_x2 [lindex $north_inner 1]
::trk::rect $vdd_wire $top1 [expr {$core_x2 + $edge}] $east_y1 \
  [expr {$die_x2 - $edge}] [expr {$die_y2 - $edge}]
::trk::rect $vss_wire $top2 $east_vss_x1 $east_y1 [expr {$die_x2 - $edge}] [lindex $north_inner 1]

# margin straps against the rails of their net
::trk::vias $vdd_wire $via [expr {$die_x1 + $edge}] [lindex $north_outer 0] [expr {$core_x1 - $edge}] \
  [lindex $north_outer 1] $via_pitch
::trk::vias $vdd_wire $via [expr {$core_x2 + $edge}] [lindex $north_outer 0] [expr {$die_x2 - $edge}] \
  [lindex $north_outer 1] $via_pitch
::trk::vias $vdd_wire $via $west_drop_x1 [lindex $south_inner 0] [expr {$core_x1 - $edge}] \
  [lindex $south_inner 1] $via_pitch

# core stripes into the margins: VSS joins the TopMetal2 strap, VDD drops
# onto the TopMetal1 strap
foreach stripe [::trk::stripes TopMetal2] {
  lassign $stripe name x1 y1 x2 y2
  if {$y1 < $core_y1 || $y2 > $core_y2} {
    continue
  }
  set wire [expr {$name eq "VDD" ? $vdd_wire : $vss_wire}]
  if {$x1 <= $core_x1 + 0.01} {
    if {$name eq "VSS"} {
      ::trk::rect $wire $top2 $west_vss_x2 $y1 $x1 $y2
    } else {
      ::trk::rect $wire $top2 $west_drop_x1 $y1 $x1 $y2
      ::trk::vias $wire $via $west_drop_x1 $y1 [expr {$core_x1 - $edge}] $y2 $via_pitch
    }
  }
  if {$x2 >= $core_x2 - 0.01 && $y1 >= $east_y1} {
    if {$name eq "VSS"} {
      ::trk::rect $wire $top2 $x2 $y1 $east_vss_x1 $y2
    } else {
      ::trk::rect $wire $top2 $x2 $y1 $east_drop_x2 $y2
      ::trk::vias $wire $via [expr {$core_x2 + $edge}] $y1 $east_drop_x2 $y2 $via_pitch
    }
  }
}

# channel and band stripes to the rails, and onto the core stripes they cross
set core_stripes [::trk::stripes TopMetal2]
foreach {name x1 x2 y1 y2} $verticals {
  set wire [expr {$name eq "VDD" ? $vdd_wire : $vss_wire}]
  if {$y2 >= $die_y2} {
    set y2 [expr {$name eq "VDD" ? [lindex $north_outer 1] : [lindex $north_inner 1]}]
  }
  if {$y1 <= $die_y1} {
    set y1 [expr {$name eq "VSS" ? [lindex $south_outer 0] : [lindex $south_inner 0]}]
  }
  ::trk::rect $wire $top1 $x1 $y1 $x2 $y2
  set rails [expr {$name eq "VDD" ? [list $north_outer $south_inner] : [list $north_inner $south_outer]}]
  foreach span $rails {
    lassign $span r1 r2
    if {$r1 >= $y1 && $r2 <= $y2 && ($x2 <= $south_end || $r1 > $core_y2)} {
      ::trk::vias $wire $via $x1 $r1 $x2 $r2 $via_pitch
    }
  }
  foreach stripe $core_stripes {
    lassign $stripe other sx1 sy1 sx2 sy2
    if {$other eq $name && $sx1 <= $x1 && $sx2 >= $x2 && $sy1 >= $y1 && $sy2 <= $y2 && $x1 >= $channel_x1 && $x2 <= $channel_x2} {
      ::trk::vias $wire $via $x1 $sy1 $x2 $sy2 $via_pitch
    }
  }
}
puts [format "trk: ring margins %.1f um east and west, %.1f um north and south" $margin [expr {$core_y1 - $die_y1}]]
