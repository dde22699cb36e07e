# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# One layer cannot carry both nets both ways, so TopMetal2 runs only
# horizontally, with the nets alternating, and the only vertical layer is
# TopMetal1 in the top's own regions (the channel and the two bands).
# pdngen cuts it around the slices and the keep-out, whose obstructions
# cover every layer below TopMetal2. The ring margins, the rails and the
# channel's two wide straps are drawn after pdngen (margins.tcl), and the
# channel is kept free of the stripes until then.
source $::env(TRK_ROOT)/flow/lib/plan.tcl
lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
set channel_x1 [expr {$core_x1 + [::trk::um [[[ord::get_db] findMaster trk_slice] getWidth]]}]
odb::dbObstruction_create [::trk::block] [[[ord::get_db] getTech] findLayer TopMetal1] \
  [::trk::dbu $channel_x1] [::trk::dbu $core_y1] [::trk::dbu [expr {$channel_x1 + $::trk::channel}]] \
  [::trk::dbu $core_y2]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the slices' supply pins are TopMetal1 straps under the TopMetal2 straps
define_pdn_grid -name slices -macro -cells trk_slice -voltage_domains CORE -halo 4.0
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# snapshot srams, as in the slice
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
