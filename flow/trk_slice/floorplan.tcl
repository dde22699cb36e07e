source $::env(TRK_ROOT)/flow/lib/plan.tcl
source $::env(TRK_ROOT)/flow/lib/scan_replace.tcl

# The port edge is south. Dumps enter there, go through the rotators and
# accumulators that sit between the two banks on the east side, and the
# loop and aid logic sits between the state sram and the ports on the west.
lassign [::trk::core_box] core_x1 core_y1 core_x2 core_y2
set bank_even [::trk::find_macro *u_bank_even*]
set bank_odd [::trk::find_macro *u_bank_odd*]
set state [::trk::find_macro *u_state*]

# The sram pins are on the macro's south edge. Bank even and the state
# sram sit on the outer edge facing south, and bank odd is mirrored on the
# port edge.
set width [::trk::um [[$bank_even getMaster] getWidth]]
set height [::trk::um [[$bank_even getMaster] getHeight]]
::trk::place $bank_even [expr {$core_x2 - $width}] [expr {$core_y2 - $height}] R0
::trk::place $bank_odd [expr {$core_x2 - $width}] $core_y1 MX
set height [::trk::um [[$state getMaster] getHeight]]
::trk::place $state $core_x1 [expr {$core_y2 - $height}] R0

# channels beside each macro
set channel $::trk::macro_channel
lassign [::trk::inst_box $bank_even] x1 y1 x2 y2
::trk::keep_free [expr {$x1 - $channel}] $y1 $x1 $y2 "west of bank even"
lassign [::trk::inst_box $bank_odd] x1 y1 x2 y2
::trk::keep_free [expr {$x1 - $channel}] $y1 $x1 $y2 "west of bank odd"
lassign [::trk::inst_box $state] x1 y1 x2 y2
::trk::keep_free $x2 $y1 [expr {$x2 + $channel}] $y2 "east of state"
