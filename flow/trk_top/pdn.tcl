# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The band's TopMetal1 straps lie under the TopMetal2 straps that grid.tcl
# draws over the whole die, on the slices' strap pitch, so that each one
# joins a TopMetal2 strap of its own net. pdngen cuts them around the
# slices and the keep-out, whose obstructions cover every layer below
# TopMetal2.
source $::env(TRK_ROOT)/flow/trk_top/plan.tcl
set slice [[ord::get_db] findMaster trk_slice]
set ground_x {}
foreach mterm [$slice getMTerms] {
  if {[$mterm getName] ne "VSS"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend ground_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {$ground_x eq ""} {
  error "trk: trk_slice has no VSS pin shapes"
}
set ground_x [::trk::um [lindex [lsort -integer $ground_x] 0]]
set offset [expr {$ground_x - $::trk::band_strap_width / 2.0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::trk::band_strap_width -pitch 75.6 \
  -offset $offset -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# snapshot srams, as in the slice
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
