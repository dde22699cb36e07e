# outline rules shared by both levels, in um
namespace eval ::trk {
  variable east_band 400.0
  variable keepout 400.0
  variable aspect 1.25
  # the two snapshot srams (219.77 um) stack at the band's east end with
  # their pins facing each other across 80 um of rows
  variable band 520.0
  variable macro_channel 40.0
  variable site_width 0.48
  variable row_height 3.78
}

proc ::trk::block {} {
  return [ord::get_db_block]
}

proc ::trk::dbu {microns} {
  return [expr {round($microns * [[::trk::block] getDbUnitsPerMicron])}]
}

proc ::trk::um {dbu} {
  return [expr {double($dbu) / [[::trk::block] getDbUnitsPerMicron]}]
}

proc ::trk::snap {microns step} {
  return [expr {ceil($microns / $step - 1e-9) * $step}]
}

proc ::trk::core_box {} {
  set box [[::trk::block] getCoreArea]
  return [list [::trk::um [$box xMin]] [::trk::um [$box yMin]] [::trk::um [$box xMax]] [::trk::um [$box yMax]]]
}

proc ::trk::die_box {} {
  set box [[::trk::block] getDieArea]
  return [list [::trk::um [$box xMin]] [::trk::um [$box yMin]] [::trk::um [$box xMax]] [::trk::um [$box yMax]]]
}

# cell and macro area of the netlist in um2, without the buffers that abc
# adds and the floorplan step removes
proc ::trk::areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[::trk::block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set area [expr {[::trk::um [$master getWidth]] * [::trk::um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# the one block instance whose name matches the pattern
proc ::trk::find_macro {pattern} {
  set found {}
  foreach inst [[::trk::block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "trk: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# place an instance with its placed box's lower left corner at x y
proc ::trk::place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set dx [expr {[::trk::dbu $x] - [$box xMin]}]
  set dy [expr {[::trk::dbu $y] - [$box yMin]}]
  $inst setLocation $dx $dy
  $inst setPlacementStatus FIRM
  puts "trk: [$inst getName] at $x $y $orient"
}

proc ::trk::inst_box {inst} {
  set box [$inst getBBox]
  return [list [::trk::um [$box xMin]] [::trk::um [$box yMin]] [::trk::um [$box xMax]] [::trk::um [$box yMax]]]
}

# hard placement blockage, reported so that the checks can find it
proc ::trk::keep_free {x1 y1 x2 y2 why} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
  puts [format "trk: no cells in %.2f %.2f %.2f %.2f (%s)" $x1 $y1 $x2 $y2 $why]
}

# remove the rows, or the parts of rows, that overlap a region
proc ::trk::cut_rows_in {x1 y1 x2 y2} {
  set block [::trk::block]
  set left [::trk::dbu $x1]
  set right [::trk::dbu $x2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= [::trk::dbu $y1] || [$box yMin] >= [::trk::dbu $y2]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $origin_x) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites $step
    }
    set start [expr {$origin_x + int(ceil(double($right - $origin_x) / $step)) * $step}]
    set sites [expr {($x_end - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $sites $step
    }
  }
}
