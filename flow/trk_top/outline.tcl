source $::env(TRK_ROOT)/flow/trk_top/plan.tcl

# The die is two slice columns, the channel, the east band and the east and
# west ring margins wide, and 1.25:1. The middle band takes what is left of
# the height.
set slice [[ord::get_db] findMaster trk_slice]
set slice_width [::trk::um [$slice getWidth]]
set slice_height [::trk::um [$slice getHeight]]
set ring $::trk::ring
set margin $::trk::margin
set width [expr {2.0 * $slice_width + 2.0 * $margin + $::trk::channel + $::trk::east_band}]
set width [::trk::snap $width $::trk::site_width]
set height [::trk::snap [expr {$width / $::trk::aspect}] $::trk::row_height]
set band [expr {$height - 2.0 * $slice_height - 2.0 * $ring}]
set snap [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set needed [expr {max($::trk::band, 2.0 * [::trk::um [$snap getHeight]] + $::trk::macro_channel)}]
if {$band < $needed} {
  error "trk: middle band $band um is below the $needed um that it needs"
}

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $ring [expr {$width - $margin}] [expr {$height - $ring}]"
unset -nocomplain ::env(CORE_UTILIZATION)
lassign [::trk::areas] cells macros
puts [format "trk: slice %.2f x %.2f um, die %.2f x %.2f um, band %.2f um" \
  $slice_width $slice_height $width $height $band]
puts [format "trk: own cells %.0f um2, macros with slices %.0f um2" $cells $macros]
