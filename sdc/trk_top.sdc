source /opt/signoff/sdc.tcl

# Signoff names the mode. The flow times func clocks with scan_en and
# test_mode left free, so that scan paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift mbist}} {
  error "trk_top.sdc: unknown mode $mode"
}

# clk_core
if {$mode eq "shift"} {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 8.333 [get_ports clk_core]
  set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fab
if {$mode eq "shift"} {
  create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_fab]
} else {
  create_clock -name clk_fab -period 16.667 [get_ports clk_fab]
  set_clock_uncertainty -setup 0.5 [get_clocks clk_fab]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# tap_tck
create_clock -name tap_tck -period 40.0 [get_ports tap_tck]
set_clock_uncertainty -setup 1.2 [get_clocks tap_tck]
set_clock_uncertainty -hold 0.05 [get_clocks tap_tck]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# modes
# test_mode also selects the snapshot port B clock (clk_fab in func,
# clk_core in shift and mbist) through u_snap_clk_mux
if {$mode eq "func"} {
  # functional operation holds both test controls low
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # scan shift raises both test controls
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$mode eq "mbist"} {
  # mbist and at-speed capture run in test mode
  set_case_analysis 1 [get_ports test_mode]
  # with scan enable low the flops capture functional data
  set_case_analysis 0 [get_ports scan_en]
}

# port groups
set dump_in [get_ports {dump_valid dump_data[*] nco_ready}]
set dump_out [get_ports {dump_ready nco_valid nco_data[*]}]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set tap_in [get_ports {tap_tms tap_tdi}]
set resets [get_ports {rst_core_n rst_fab_n tap_trst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fab tap_tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $dump_in
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_in
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[*] scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $tap_in
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $resets
set_load 0.015 $dump_out
set_load 0.05 $ahb_out
set_load 0.02 [get_ports {scan_out[*] tap_tdo}]

# dump and nco, correlator bank on the west edge
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.3 $dump_in
set_input_delay {*}$outside -min 0.0 $dump_in
set_output_delay {*}$outside -max 3.3 $dump_out
set_output_delay {*}$outside -min 0.0 $dump_out

# ahb, fabric bridge across the die
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 9.0 $ahb_in
set_input_delay {*}$outside -min 0.0 $ahb_in
set_output_delay {*}$outside -max 9.0 $ahb_out
set_output_delay {*}$outside -min 0.0 $ahb_out

# scan, tester on the south edge
# Chain 9 is the fabric domain's own. Outside shift the chains are idle
# and get the dump ports' budget.
if {$mode eq "shift"} {
  set scan_budget 10.0
} else {
  set scan_budget 3.3
}
set outside [at_mean_arrival clk_core]
if {$mode eq "flow"} {
  # Both test controls are free in the flow, so that the paths they select
  # between are all timed and repaired, and constant in signoff. They get
  # no outside delay here, because test_mode changes only with the clocks
  # stopped and scan_en switches only in shift, at 40 ns, so an at-speed
  # budget would chase paths of no mode.
  set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
  # test_mode itself reaches the band through the 1,300 um channel, which
  # has no rows, and then every reset bypass and port B gate. Timed at the
  # core period it drove repair into the resets for nothing, since it is
  # held in every mode, so the flow leaves its own paths out and buffers
  # its fan-out for slew and load alone.
  set_false_path -from [get_ports test_mode]
} else {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $scan_budget $scan_core_in
set_input_delay {*}$outside -min 0.0 $scan_core_in
set_output_delay {*}$outside -max $scan_budget $scan_core_out
set_output_delay {*}$outside -min 0.0 $scan_core_out
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[9]}]

# tap, tester on the south edge, with tap_tdo leaving on the falling edge
set outside [at_mean_arrival tap_tck]
set_input_delay {*}$outside -max 10.0 $tap_in
set_input_delay {*}$outside -min 0.0 $tap_in
set_output_delay {*}$outside -max 10.0 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tap_tdo]

# resets
# Each reset asserts asynchronously and is released through its own
# synchronizer, or reaches the registers directly when test_mode is high.
# Bound it to one core period and leave out hold, which has no meaning
# for an input with no clock.
set_max_delay 8.333 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings between clk_core and clk_fab
# Requests, acknowledges and buffer ownership cross through two-flop
# synchronizers with their data held stable, so only the wire to the
# first stage is bounded, by one core period, and hold is not checked
# between the asynchronous clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# acknowledges, ownership and read data back to the fabric, bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# snapshot port B in the flow
if {$mode eq "flow"} {
  # With test_mode free both clocks reach port B through its clock mux at
  # once. The read data goes on to ahb_hrdata only with test_mode low,
  # when port B runs on clk_fab, so its clk_core launch towards clk_fab is
  # false. Signoff times each mode with one clock on port B.
  set_false_path -from [get_clocks clk_core] -through [get_pins {u_snap_*.u_macro/B_DOUT[*]}] \
    -to [get_clocks clk_fab]
}

# crossings between tap_tck and clk_core
# MBIST start leaves the TAP through a two-flop synchronizer with stable
# data, bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk_core]
# MBIST status is synchronized into the TAP, bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tap_tck]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tap_tck]
