# A repeater at each slice output pin, ahead of placement repair.
#
# The slice drives each output through a small buffer, sized for the load
# that the slice's constraints give its ports, and its view counts the
# slice's own wire to the pin as the pin's capacitance (0.129 pF on
# cfg_ack). At the top the net from that pin ran to a repeater some
# 0.125 ns away: in run 25 u_slice_1's cfg_ack drove 0.268 pF, with a
# 1.69 ns slew and 1.31 ns of delay at the slow corner, and flat timing
# missed by 0.033 ns into the cfg bridge where the top's run with the
# view met it. The resizer cannot buffer a net whose driver is a block's
# pin (RSZ-0075), so the top's repairs could not shorten it. A buffer
# beside the pin leaves the slice's driver the shortest top net, and gives
# the resizer a driver that it may size and buffer; at placement that
# path gained 0.39 ns. Detailed placement legalises the buffers next to
# the pins (8 to 43 um away on run 25's placement).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "trk_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # only nets that reach something besides the pin
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name slice_out_$count -net_name slice_out_net_$count
    incr count
  }
}
puts "trk: $count slice output buffers"
