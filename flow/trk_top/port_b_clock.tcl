# In test mode the snapshot srams' port B runs on clk_core through the
# clock mux, whose delay put B_CLK behind the MBIST engine's capture
# registers (run 13: -0.775 ns on B_DOUT in mbist, finding R7). The mux's
# clk_core input is held off the tree and fed, once the tree is built,
# from the tree net that puts B_CLK about 0.4 ns ahead of those registers,
# as port A is.
source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl

proc ::trk::port_b_mux {} {
  set found [[ord::get_db_block] findInst u_snap_clk_mux.u_cell]
  if {$found eq "NULL"} {
    error "trk: no snapshot port B clock mux u_snap_clk_mux.u_cell"
  }
  return $found
}

proc ::trk::hold_port_b {} {
  set block [ord::get_db_block]
  set mux [::trk::port_b_mux]
  set net [odb::dbNet_create $block "[$mux getName]_test_clock"]
  $net setSigType CLOCK
  set pin [$mux findITerm A1]
  $pin disconnect
  $pin connect $net
  puts "trk: [$mux getName] clk_core input held off the tree"
}

# mean arrival of one clock at the slow corner, in seconds
proc ::trk::mean_arrival_of {pins clock_name} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $clock_name slow]} {
      set total [expr {$total + [dict get $times $clock_name slow]}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc ::trk::tap_port_b {} {
  set block [ord::get_db_block]
  set mux [::trk::port_b_mux]
  set held [$block findNet "[$mux getName]_test_clock"]
  if {$held eq "NULL"} {
    error "trk: port B clock input of [$mux getName] was not held off the tree"
  }

  # B_DOUT's capture registers on clk_core, and the srams' B_CLK pins
  set srams {}
  set registers {}
  foreach sram [::trk::srams] {
    if {[$sram findITerm B_CLK] ne "NULL"} {
      lappend srams $sram
      lappend registers {*}[::trk::capture_registers $sram]
    }
  }
  if {![llength $srams]} {
    error "trk: no two-port sram for the port B clock"
  }
  set core_pins {}
  set core_registers {}
  foreach register [lsort -unique $registers] {
    set pin [::trk::clock_pin $register CLK]
    if {[::trk::mean_arrival_of [list $pin] clk_core] ne ""} {
      lappend core_pins $pin
      lappend core_registers $register
    }
  }
  if {![llength $core_pins]} {
    error "trk: no clk_core capture registers on port B"
  }
  set capture [::trk::mean_arrival_of $core_pins clk_core]
  set sram_pins [lmap sram $srams {::trk::clock_pin $sram B_CLK}]

  # the tree above the capture register nearest the mean
  set nearest ""
  foreach register $core_registers pin $core_pins {
    set offset [expr {abs([::trk::mean_arrival_of [list $pin] clk_core] - $capture)}]
    if {$nearest eq "" || $offset < $best} {
      set nearest $register
      set best $offset
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "[$mux getName]_test_tap"]
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $held

  lassign [::trk::tap_ahead $buffer $nearest $capture [list ::trk::mean_arrival_of $sram_pins clk_core] \
    "the port B clock"] chosen chosen_lead
  puts [format "trk: port B clock from %s, B_CLK %.3f ns ahead of %d clk_core capture registers" \
    [$chosen getName] [expr {$chosen_lead * 1e9}] [llength $core_pins]]
}
