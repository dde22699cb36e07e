source $::env(TRK_ROOT)/flow/lib/plan.tcl

# The outline was fixed at RTL freeze from the synthesized area at 52%
# starting utilization. It stays at these numbers whatever the netlist's
# area is now, and the utilization it gives is only reported.
set die_width 1719.68
set die_height 1286.30
set margin $::env(TRK_MARGIN)
set width [expr {$die_width - 2.0 * $margin}]
set height [expr {$die_height - 2.0 * $margin}]

# the north edge holds bank even, a channel and the state sram
set needed $::trk::macro_channel
foreach pattern {*u_bank_even* *u_state*} {
  set master [[::trk::find_macro $pattern] getMaster]
  set needed [expr {$needed + [::trk::um [$master getWidth]]}]
}
if {$width < $needed} {
  error "trk: slice core $width um is narrower than its macros ($needed um)"
}

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
unset -nocomplain ::env(CORE_UTILIZATION)
lassign [::trk::areas] cells macros
set utilization [expr {($cells + $macros) / ($width * $height)}]
puts [format "trk: cells %.0f um2, srams %.0f um2, starting utilization %.1f%%" $cells $macros [expr {100 * $utilization}]]
puts [format "trk: slice core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]
