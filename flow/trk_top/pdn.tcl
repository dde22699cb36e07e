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
# TopMetal1 in the top's own regions (the ring's west and east sides, the
# channel and the two bands). pdngen cuts it around the slices and the
# keep-out, whose obstructions cover every layer below TopMetal2.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 8.0 -spacings 4.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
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
