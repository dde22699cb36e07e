source $::env(TRK_ROOT)/flow/trk_top/plan.tcl

# TopMetal2 straps run vertically over the whole die on the slices' strap
# pitch, VDD and VSS alternating, and join the TopMetal1 straps of their own
# net under them: the slices' supply pins and the bands' stripes. Sideways
# current runs only in the north and south ring margins. In the north VDD
# has the outer rail on TopMetal2 and VSS the inner one on TopMetal1, in
# the south the other way round, so VDD and VSS never cross on one layer.
# A tap of the inner net sits in a notch of the outer rail and drops onto
# the TopMetal1 rail under it.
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
set tap_depth $::trk::tap_depth
set keepout_x [expr {$die_x2 - $::trk::keepout}]
if {$tap_depth + $gap >= $edge + $rail} {
  error "trk: a tap notch of $tap_depth um would cut the $rail um outer rail through"
}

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

# north rails: VDD outer on TopMetal2, VSS inner on TopMetal1 under it
set north_outer_y1 [expr {$die_y2 - $edge - $rail}]
set north_notch_y [expr {$die_y2 - $tap_depth - $gap}]
set north_inner_y1 [expr {$north_outer_y1 - $gap - $landing}]
::trk::rect $vdd_wire $top2 $rail_x1 $north_outer_y1 $rail_x2 $north_notch_y
foreach {x1 x2} [::trk::between $rail_x1 $rail_x2 $north_notches] {
  ::trk::rect $vdd_wire $top2 $x1 $north_notch_y $x2 [expr {$die_y2 - $edge}]
}
::trk::rect $vss_wire $top1 $rail_x1 $north_inner_y1 $rail_x2 [expr {$die_y2 - $edge}]

# south rails: VSS outer on TopMetal2 over the full width, VDD inner on
# TopMetal1, which stops at the keep-out
set south_outer_y2 [expr {$die_y1 + $edge + $rail}]
set south_notch_y [expr {$die_y1 + $tap_depth + $gap}]
set south_inner_y2 [expr {$south_outer_y2 + $gap + $landing}]
set south_inner_x2 [expr {$keepout_x - $gap}]
::trk::rect $vss_wire $top2 $rail_x1 $south_notch_y $rail_x2 $south_outer_y2
foreach {x1 x2} [::trk::between $rail_x1 $rail_x2 $south_notches] {
  ::trk::rect $vss_wire $top2 $x1 [expr {$die_y1 + $edge}] $x2 $south_notch_y
}
::trk::rect $vdd_wire $top1 $rail_x1 [expr {$die_y1 + $edge}] $south_inner_x2 $south_inner_y2

# Straps. A strap of the outer rail's net runs 5 um into that rail, short
# of the notches. A strap of the inner rail's net ends a gap short of the
# outer rail and drops onto its own TopMetal1 rail over the landing, with
# cuts on its centre line (drop_width).
set straps {}
set rail_cuts 0
foreach x [dict get $strap_x VDD] {
  set x1 [expr {$x - $half}]
  set x2 [expr {$x + $half}]
  set y1 [expr {$south_outer_y2 + $gap}]
  set y2 [expr {$north_outer_y1 + 5.0}]
  ::trk::rect $vdd_wire $top2 $x1 $y1 $x2 $y2
  lappend straps [list VDD $x1 $y1 $x2 $y2]
  set drop_x2 [expr {min($x2, $south_inner_x2)}]
  if {$drop_x2 > $x1} {
    lassign [::trk::drop_span $x1 $drop_x2] cut_x1 cut_x2
    incr rail_cuts [::trk::cuts $vdd_wire $via $cut_x1 $y1 $cut_x2 $south_inner_y2 $::trk::cut_pitch]
  }
}
foreach x [dict get $strap_x VSS] {
  set x1 [expr {$x - $half}]
  set x2 [expr {$x + $half}]
  set y1 [expr {$south_outer_y2 - 5.0}]
  set y2 [expr {$north_outer_y1 - $gap}]
  ::trk::rect $vss_wire $top2 $x1 $y1 $x2 $y2
  lappend straps [list VSS $x1 $y1 $x2 $y2]
  lassign [::trk::drop_span $x1 $x2] cut_x1 cut_x2
  incr rail_cuts [::trk::cuts $vss_wire $via $cut_x1 $north_inner_y1 $cut_x2 $y2 $::trk::cut_pitch]
}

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

# Taps. A tap of the outer rail's net is a pad joined to that rail; one of
# the inner rail's net sits in the outer rail's notch and drops onto the
# TopMetal1 rail under it.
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
  if {$inner} {
    set cuts [::trk::cuts $swire $via $x1 $cut_y1 $x2 $cut_y2 $::trk::cut_pitch]
  }
  set bterm [odb::dbBTerm_create $net "${name}_${side}_$index"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top2 [::trk::dbu $x1] [::trk::dbu $y1] [::trk::dbu $x2] [::trk::dbu $y2]
  $bpin setPlacementStatus FIRM
  puts [format "trk: tap %s at %.1f um on the %s edge, %d drop cuts" $name $x $side $cuts]
}
puts [format "trk: ring margins %.2f um east and west, %.2f um north and south" $::trk::margin $::trk::ring]
