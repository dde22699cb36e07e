source $::env(TRK_ROOT)/flow/lib/plan.tcl

# core area at the starting utilization, srams included
lassign [::trk::areas] cells macros
set utilization $::env(TRK_UTILIZATION)
set margin $::env(TRK_MARGIN)
set area [expr {($cells + $macros) / $utilization}]

# The top is two slice dies, two ring margins, the channel and the east
# band wide, and two slice dies, the band and two ring margins tall, at
# 1.25:1. With core width w, core height area / w and margin m per side
#   2 w^2 + (4 m + 2 ring + channel + east - 1.25 (4 m + band + 2 ring)) w
#     - 2.5 area = 0
set aspect $::trk::aspect
set linear [expr {4.0 * $margin + 2.0 * $::trk::ring + $::trk::channel + $::trk::east_band
                  - $aspect * (4.0 * $margin + $::trk::band + 2.0 * $::trk::ring)}]
set width [expr {(-$linear + sqrt($linear * $linear + 16.0 * $aspect * $area)) / 4.0}]
set width [::trk::snap $width $::trk::site_width]
set height [::trk::snap [expr {$area / $width}] $::trk::row_height]

# the north edge holds bank even, a channel and the state sram
set needed $::trk::macro_channel
foreach pattern {*u_bank_even* *u_state*} {
  set master [[::trk::find_macro $pattern] getMaster]
  set needed [expr {$needed + [::trk::um [$master getWidth]]}]
}
if {$width < $needed} {
  error "trk: slice core $width um is narrower than its macros ($needed um)"
}

set die_width [expr {$width + 2.0 * $margin}]
set die_height [expr {$height + 2.0 * $margin}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "trk: cells %.0f um2, srams %.0f um2, core %.0f um2 at %.0f%%" $cells $macros $area [expr {100 * $utilization}]]
puts [format "trk: slice core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]
