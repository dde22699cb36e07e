source $::env(TRK_ROOT)/flow/trk_top/plan.tcl

lassign [::trk::die_box] die_x1 die_y1 die_x2 die_y2
set slice [[ord::get_db] findMaster trk_slice]
set slice_width [::trk::um [$slice getWidth]]
set slice_height [::trk::um [$slice getHeight]]
set ring $::trk::ring
set band_y1 [expr {$ring + $slice_height}]
set band_y2 [expr {$die_y2 - $ring - $slice_height}]
set channel_x1 [expr {$::trk::margin + $slice_width}]
set channel_x2 [expr {$channel_x1 + $::trk::channel}]

proc ::trk::ports {patterns} {
  set names {}
  foreach bterm [[::trk::block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# correlator bank on the west edge, beside the band
set_io_pin_constraint -pin_names [::trk::ports {dump_* nco_* clk_core rst_core_n}] \
  -region left:[expr {$band_y1 + 10.0}]-[expr {$band_y2 - 10.0}]

# fabric bridge on the north edge, over the east band
set_io_pin_constraint -pin_names [::trk::ports {ahb_* clk_fab rst_fab_n}] \
  -region top:[expr {$die_x2 - $::trk::margin - $::trk::east_band + 10.0}]-[expr {$die_x2 - $::trk::margin - 10.0}]

# Tester on the south edge, at the foot of the channel between the
# columns. The 19 um channel has too few pin slots for the 27 pins, so they
# spread 60 um to each side under the south slices and reach the channel
# through the ring margin.
set channel_middle [expr {($channel_x1 + $channel_x2) / 2.0}]
set_io_pin_constraint -pin_names [::trk::ports {scan_* test_mode tap_*}] \
  -region bottom:[expr {$channel_middle - 60.0}]-[expr {$channel_middle + 60.0}]
