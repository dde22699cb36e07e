source $::env(TRK_ROOT)/flow/trk_top/plan.tcl

# TopMetal2 straps run vertically over the whole die on the slices' strap
# pitch, VDD and VSS alternating, and join the TopMetal1 straps of their own
# net under them: the slices' supply pins and the bands' stripes. Sideways
# current runs only in the north and south ring margins. In the north VDD
# has the outer rail on TopMetal2 and VSS the inner one on TopMetal1, in
# the south the other way round, so VDD and VSS never cross on one layer.
# A tap of the inner net sits in a notch of the outer rail and drops onto
# the TopMetal1 rail under it. Each rail is drawn as strips with slots
# between them and bridges across them, so that no supply shape is wide
# enough to need the kit's slits (plan.tcl).
set block [::trk::block]
set tech [[ord::get_db] getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
lassign [::trk::die_box] die_x1 die_y1 die_x2 die_y2
set edge $::trk::edge
set gap $::trk::rail_gap
set rail $::trk::outer_rail
set landing $::trk::landing
set tap_half [expr {$::trk::tap_width / 2.0}]
set keepout_x [expr {$die_x2 - $::trk::keepout}]
set slot $::trk::rail_slot
set strip [expr {($rail - ($::trk::rail_strips - 1) * $slot) / $::trk::rail_strips}]
set bridge_half [expr {$::trk::bridge_width / 2.0}]
foreach {what width} [list "rail strip" $strip landing $landing bridge $::trk::bridge_width \
    strap $::trk::strap_width] {
  if {$width > $::trk::slit_width - 2.0} {
    error "trk: a $what of $width um is within 2 um of the kit's $::trk::slit_width um slit width"
  }
}
# the strips as distances from the die edge: the outer rail's, and the
# inner rail's, which adds the landing
set outer_strips {}
for {set i 0} {$i < $::trk::rail_strips} {incr i} {
  set d1 [expr {$edge + $i * ($strip + $slot)}]
  lappend outer_strips [list $d1 [expr {$d1 + $strip}]]
}
set landing_d1 [expr {$edge + $rail + $gap}]
set inner_strips [concat $outer_strips [list [list $landing_d1 [expr {$landing_d1 + $landing}]]]]
# a tap pad covers the outermost strip and the edge margin
set tap_depth [expr {$edge + $strip}]

proc ::trk::rect {swire layer x1 y1 x2 y2} {
  odb::dbSBox_create $swire $layer [::trk::dbu $x1] [::trk::dbu $y1] [::trk::dbu $x2] [::trk::dbu $y2] STRIPE
}

# TopVia2 cuts inside a box, at the minimum pitch across it and at step
# along it; the cut and the metal around it stay 1 um inside the box
proc ::trk::cuts {swire via x1 y1 x2 y2 step} {
  set pitch $::trk::cut_pitch
  set span_x [expr {$x2 - $x1 - 2.0}]
  set span_y [expr {$y2 - $y1 - 2.0}]
  if {$span_x < 0 || $span_y < 0} {
    return 0
  }
  set columns [expr {int(floor($span_x / $pitch + 1e-6)) + 1}]
  set rows [expr {int(floor($span_y / $step + 1e-6)) + 1}]
  set start_x [expr {$x1 + 1.0 + ($span_x - ($columns - 1) * $pitch) / 2.0}]
  set start_y [expr {$y1 + 1.0 + ($span_y - ($rows - 1) * $step) / 2.0}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round(($start_x + $column * $pitch) * 100.0) / 100.0}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {round(($start_y + $row * $step) * 100.0) / 100.0}]
      odb::dbSBox_create $swire $via [::trk::dbu $x] [::trk::dbu $y] STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

# a strap's drop: drop_width wide on the strap's centre line
proc ::trk::drop_span {x1 x2} {
  set centre [expr {($x1 + $x2) / 2.0}]
  set half [expr {min($::trk::drop_width, $x2 - $x1) / 2.0}]
  return [list [expr {$centre - $half}] [expr {$centre + $half}]]
}

# y range at a distance d1 to d2 from the north or south die edge
proc ::trk::from_edge {side d1 d2} {
  lassign [::trk::die_box] die_x1 die_y1 die_x2 die_y2
  if {$side eq "north"} {
    return [list [expr {$die_y2 - $d2}] [expr {$die_y2 - $d1}]]
  }
  return [list [expr {$die_y1 + $d1}] [expr {$die_y1 + $d2}]]
}

# whether x1 to x2 comes within margin of any of the ranges
proc ::trk::in_notch {x1 x2 ranges {margin 0.0}} {
  foreach {range_x1 range_x2} $ranges {
    if {$x2 + $margin > $range_x1 && $x1 - $margin < $range_x2} {
      return 1
    }
  }
  return 0
}

# x ranges left of, between and right of the notches
proc ::trk::between {x1 x2 notches} {
  set pieces {}
  set start $x1
  foreach {notch_x1 notch_x2} [lsort -real -stride 2 -index 0 $notches] {
    if {$notch_x1 > $start} {
      lappend pieces $start $notch_x1
    }
    set start $notch_x2
  }
  if {$x2 > $start} {
    lappend pieces $start $x2
  }
  return $pieces
}

# slice supply pins as {net x1 y1 x2 y2}, for the orientations the
# floorplan uses
set slice_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "trk_slice"} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "trk: [$inst getName] is placed $orient, not R0 or MX"
  }
  lassign [::trk::inst_box $inst] inst_x1 inst_y1 inst_x2 inst_y2
  set height [::trk::um [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set y1 [::trk::um [$box yMin]]
        set y2 [::trk::um [$box yMax]]
        if {$orient eq "MX"} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend slice_pins [list $name [expr {$inst_x1 + [::trk::um [$box xMin]]}] [expr {$inst_y1 + $y1}] \
          [expr {$inst_x1 + [::trk::um [$box xMax]]}] [expr {$inst_y1 + $y2}]]
      }
    }
  }
}
if {[llength $slice_pins] == 0} {
  error "trk: no slice supply pins found"
}

# strap centres: the slices' pin pitch, continued over the whole die
set half [expr {$::trk::strap_width / 2.0}]
set strap_x [dict create]
foreach name {VDD VSS} {
  set centres {}
  foreach pin $slice_pins {
    lassign $pin net x1 y1 x2 y2
    if {$net eq $name} {
      lappend centres [expr {round(($x1 + $x2) * 50.0) / 100.0}]
    }
  }
  set centres [lsort -real -unique $centres]
  set pitch 1e9
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    set pitch [expr {min($pitch, $b - $a)}]
  }
  set base [lindex $centres 0]
  foreach centre $centres {
    set steps [expr {($centre - $base) / $pitch}]
    if {abs($steps - round($steps)) > 0.001} {
      error "trk: $name pin at $centre um is off the $pitch um strap pitch of the other column"
    }
  }
  set first [expr {$base - floor(($base - $half - $edge - $die_x1) / $pitch) * $pitch}]
  set list {}
  for {set x $first} {$x + $half <= $die_x2 - $edge + 1e-6} {set x [expr {$x + $pitch}]} {
    lappend list [expr {round($x * 100.0) / 100.0}]
  }
  dict set strap_x $name $list
  puts [format "trk: %d %s straps %.1f um wide, %.2f um apart, from x %.2f" [llength $list] $name \
    $::trk::strap_width $pitch $first]
}

# Tap positions, north over the full width and south short of the
# keep-out, on the kit's manufacturing grid: at the computed fifths the pad
# and notch edges fell between grid points (run 19: 48 TopMetal2 and 32 pin
# edges off the grid in the back-end deck).
set width [expr {$die_x2 - $die_x1}]
set grid_um [expr {double([[ord::get_db_tech] getManufacturingGrid]) / [[::trk::block] getDbUnitsPerMicron]}]
proc ::trk::on_grid {microns step} {
  return [expr {round($microns / $step) * $step}]
}
set taps {}
foreach {index name} {0 VDD 1 VSS 2 VDD 3 VSS 4 VDD} {
  lappend taps north $index $name [::trk::on_grid [expr {$die_x1 + ($index + 0.5) * $width / 5.0}] $grid_um]
}
foreach {index name} {0 VSS 1 VDD 2 VSS 3 VDD 4 VSS} {
  lappend taps south $index $name \
    [::trk::on_grid [expr {$die_x1 + ($index + 0.5) * ($width - $::trk::keepout) / 5.0}] $grid_um]
}
set north_notches {}
set south_notches {}
foreach {side index name x} $taps {
  set notch [list [expr {$x - $tap_half - $gap}] [expr {$x + $tap_half + $gap}]]
  if {$side eq "north" && $name eq "VSS"} {
    lappend north_notches {*}$notch
  }
  if {$side eq "south" && $name eq "VDD"} {
    lappend south_notches {*}$notch
  }
}

set vdd_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set rail_x1 [expr {$die_x1 + $edge}]
set rail_x2 [expr {$die_x2 - $edge}]
set south_inner_x2 [expr {$keepout_x - $gap}]
set rail_depth [expr {$edge + $rail}]
set inner_depth [expr {$landing_d1 + $landing}]

# Rails: in the north VDD outer on TopMetal2 and VSS inner on TopMetal1
# under it, in the south VSS outer and VDD inner, whose TopMetal1 stops at
# the keep-out. The outer rail's outermost strip is cut at the notches of
# the other net's taps; its other strips run on past them.
foreach {side outer_wire inner_wire notches inner_x2} [list \
    north $vdd_wire $vss_wire $north_notches $rail_x2 \
    south $vss_wire $vdd_wire $south_notches $south_inner_x2] {
  set first 1
  foreach span $outer_strips {
    lassign [::trk::from_edge $side {*}$span] y1 y2
    if {$first} {
      foreach {x1 x2} [::trk::between $rail_x1 $rail_x2 $notches] {
        ::trk::rect $outer_wire $top2 $x1 $y1 $x2 $y2
      }
    } else {
      ::trk::rect $outer_wire $top2 $rail_x1 $y1 $rail_x2 $y2
    }
    set first 0
  }
  foreach span $inner_strips {
    lassign [::trk::from_edge $side {*}$span] y1 y2
    ::trk::rect $inner_wire $top1 $rail_x1 $y1 $inner_x2 $y2
  }
}
lassign [::trk::from_edge north $rail_depth $rail_depth] north_outer_y1
lassign [::trk::from_edge north $inner_depth $inner_depth] north_inner_y1
lassign [::trk::from_edge south $rail_depth $rail_depth] south_outer_y2
lassign [::trk::from_edge south $inner_depth $inner_depth] south_inner_y2

# Straps. A strap of the outer rail's net runs through all of that rail's
# strips, and so bridges them; beside a notch it stops at the outer edge
# of the strip that the notch leaves. A strap of the inner rail's net ends
# a gap short of the outer rail and drops onto the landing, with cuts on
# its centre line (drop_width); under it a TopMetal1 bridge joins the inner
# rail's strips.
set second_d [expr {$edge + $strip + $slot}]
set straps {}
set rail_cuts 0
set bridges 0
# x ranges of the bridges under or of the straps, by edge and layer
set bridged [dict create north,TopMetal1 {} north,TopMetal2 {} south,TopMetal1 {} south,TopMetal2 {}]
foreach x [dict get $strap_x VDD] {
  set x1 [expr {$x - $half}]
  set x2 [expr {$x + $half}]
  set y1 [expr {$south_outer_y2 + $gap}]
  set end_d [expr {[::trk::in_notch $x1 $x2 $north_notches] ? $second_d : $edge}]
  lassign [::trk::from_edge north $end_d $end_d] y2
  ::trk::rect $vdd_wire $top2 $x1 $y1 $x2 $y2
  dict lappend bridged north,TopMetal2 $x1 $x2
  lappend straps [list VDD $x1 $y1 $x2 $y2]
  set drop_x2 [expr {min($x2, $south_inner_x2)}]
  if {$drop_x2 > $x1} {
    lassign [::trk::drop_span $x1 $drop_x2] cut_x1 cut_x2
    incr rail_cuts [::trk::cuts $vdd_wire $via $cut_x1 $y1 $cut_x2 $south_inner_y2 $::trk::cut_pitch]
    ::trk::rect $vdd_wire $top1 $x1 [expr {$die_y1 + $edge}] $drop_x2 $south_inner_y2
    dict lappend bridged south,TopMetal1 $x1 $drop_x2
    incr bridges
  }
}
foreach x [dict get $strap_x VSS] {
  set x1 [expr {$x - $half}]
  set x2 [expr {$x + $half}]
  set end_d [expr {[::trk::in_notch $x1 $x2 $south_notches] ? $second_d : $edge}]
  lassign [::trk::from_edge south $end_d $end_d] y1
  set y2 [expr {$north_outer_y1 - $gap}]
  ::trk::rect $vss_wire $top2 $x1 $y1 $x2 $y2
  dict lappend bridged south,TopMetal2 $x1 $x2
  lappend straps [list VSS $x1 $y1 $x2 $y2]
  lassign [::trk::drop_span $x1 $x2] cut_x1 cut_x2
  incr rail_cuts [::trk::cuts $vss_wire $via $cut_x1 $north_inner_y1 $cut_x2 $y2 $::trk::cut_pitch]
  ::trk::rect $vss_wire $top1 $x1 $north_inner_y1 $x2 [expr {$die_y2 - $edge}]
  dict lappend bridged north,TopMetal1 $x1 $x2
  incr bridges
}
puts [format "trk: rails of %d strips of %.2f um with %.1f um slots, and the landing; %d TopMetal1 bridges under straps" \
  $::trk::rail_strips $strip $slot $bridges]

# joins to the TopMetal1 straps of the same net under each strap: the
# slices' pins and the bands' stripes
set under $slice_pins
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1" || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set y1 [::trk::um [$sbox yMin]]
      if {$y1 >= $north_inner_y1 - 0.01 || [::trk::um [$sbox yMax]] <= $south_inner_y2 + 0.01} {
        continue
      }
      lappend under [list $name [::trk::um [$sbox xMin]] $y1 [::trk::um [$sbox xMax]] [::trk::um [$sbox yMax]]]
    }
  }
}
set strap_cuts 0
foreach strap $straps {
  lassign $strap name x1 y1 x2 y2
  set wire [expr {$name eq "VDD" ? $vdd_wire : $vss_wire}]
  foreach shape $under {
    lassign $shape net sx1 sy1 sx2 sy2
    if {$net ne $name || $sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} {
      continue
    }
    incr strap_cuts [::trk::cuts $wire $via [expr {max($x1, $sx1)}] [expr {max($y1, $sy1)}] \
      [expr {min($x2, $sx2)}] [expr {min($y2, $sy2)}] $::trk::strap_cut_step]
  }
}
puts [format "trk: %d TopVia2 cuts on strap joins, %d on rail drops" $strap_cuts $rail_cuts]

# Taps. A tap of the outer rail's net is a pad over the rail's outermost
# strip, bridged to its other strips; one of the inner rail's net sits in
# the outer rail's notch, drops onto the TopMetal1 strip under it, and a
# TopMetal1 bridge under it joins that rail's strips. A tap's bridge is
# left out where a strap's bridge lies within a slot of it, which already
# joins the strips there and would widen the bridge past the slit width.
foreach {side index name x} $taps {
  set net [$block findNet $name]
  set swire [expr {$name eq "VDD" ? $vdd_wire : $vss_wire}]
  set x1 [expr {$x - $tap_half}]
  set x2 [expr {$x + $tap_half}]
  if {$side eq "north"} {
    set y1 [expr {$die_y2 - $tap_depth}]
    set y2 $die_y2
    set inner [expr {$name eq "VSS"}]
    set cut_y1 $y1
    set cut_y2 [expr {$die_y2 - $edge}]
  } else {
    set y1 $die_y1
    set y2 [expr {$die_y1 + $tap_depth}]
    set inner [expr {$name eq "VDD"}]
    set cut_y1 [expr {$die_y1 + $edge}]
    set cut_y2 $y2
  }
  ::trk::rect $swire $top2 $x1 $y1 $x2 $y2
  set cuts 0
  set bridge_x1 [expr {$x - $bridge_half}]
  set bridge_x2 [expr {$x + $bridge_half}]
  if {$inner} {
    set cuts [::trk::cuts $swire $via $x1 $cut_y1 $x2 $cut_y2 $::trk::cut_pitch]
    set bridge_layer $top1
    lassign [::trk::from_edge $side $edge $inner_depth] bridge_y1 bridge_y2
  } else {
    set bridge_layer $top2
    lassign [::trk::from_edge $side $edge $rail_depth] bridge_y1 bridge_y2
  }
  set bridge "joined by a strap"
  if {![::trk::in_notch $bridge_x1 $bridge_x2 [dict get $bridged $side,[$bridge_layer getName]] $slot]} {
    ::trk::rect $swire $bridge_layer $bridge_x1 $bridge_y1 $bridge_x2 $bridge_y2
    set bridge "a [$bridge_layer getName] bridge"
  }
  set bterm [odb::dbBTerm_create $net "${name}_${side}_$index"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top2 [::trk::dbu $x1] [::trk::dbu $y1] [::trk::dbu $x2] [::trk::dbu $y2]
  $bpin setPlacementStatus FIRM
  puts [format "trk: tap %s at %.1f um on the %s edge, %d drop cuts, %s" $name $x $side $cuts $bridge]
}
puts [format "trk: ring margins %.2f um east and west, %.2f um north and south" $::trk::margin $::trk::ring]
