source $::env(TRK_ROOT)/flow/lib/plan.tcl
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

# The snapshot srams stack at the band's east end beside the ahb slave,
# under the slices' bank odd, where the slices have no pins. Port A is
# written from the core side and port B read from the fabric side, and
# their pins face each other across the band.
set snap_1 [::trk::find_macro *u_snap_1*]
set snap_width [::trk::um [[$snap_1 getMaster] getWidth]]
set snap_height [::trk::um [[$snap_1 getMaster] getHeight]]
::trk::place $snap_1 [expr {$band_x2 - $snap_width}] [expr {$band_y2 - $snap_height}] R0
::trk::place [::trk::find_macro *u_snap_0*] [expr {$band_x2 - $snap_width}] $band_y1 MX

# channels beside the srams
set channel $::trk::macro_channel
foreach name {*u_snap_0* *u_snap_1*} {
  lassign [::trk::inst_box [::trk::find_macro $name]] x1 y1 x2 y2
  ::trk::keep_free [expr {$x1 - $channel}] $y1 $x1 $y2 "west of $name"
}

# The keep-out for the process monitor at the die's south east corner
# holds no cells, no srams and nothing below TopMetal2.
set keepout $::trk::keepout
set x1 [expr {$die_x2 - $keepout}]
set y2 [expr {$die_y1 + $keepout}]
::trk::keep_free $x1 $die_y1 $die_x2 $y2 "process monitor"
::trk::cut_rows_in $x1 $die_y1 $die_x2 [expr {$y2 + $::trk::row_height}]
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} {
    continue
  }
  odb::dbObstruction_create [::trk::block] $layer [::trk::dbu $x1] [::trk::dbu $die_y1] \
    [::trk::dbu $die_x2] [::trk::dbu $y2]
}
