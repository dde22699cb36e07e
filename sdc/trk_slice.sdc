source /opt/signoff/sdc.tcl

# Signoff names the mode. The flow times func clocks with scan_en and
# test_mode left free, so that scan paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift mbist}} {
  error "trk_slice.sdc: unknown mode $mode"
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

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# modes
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

# drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_load 0.02 $outputs

# boundary budgets
# Every slice port is registered on both sides of the boundary, so each
# boundary path is a register, the top's wire and a register. The top's
# wire from the west end of the middle band to the far slice's port span
# is about 2 mm, so the top gets 5.0 ns of the core period and the slice
# keeps the rest (3.08 ns after uncertainty) between pin and register.
# Shift runs at 40 ns and splits it in half.
if {$mode eq "shift"} {
  set budget 20.0
} else {
  set budget 5.0
}
set data_in [get_ports {dump_valid dump_data[*] nco_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*] mbist_start scan_in[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $budget $data_in
set_input_delay {*}$outside -min 0.0 $data_in
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# test controls
# test_mode changes only with the clocks stopped and scan_en switches only
# in shift, so signoff holds both by case analysis. In the flow they are
# free with no outside delay, so that their fan-out is buffered without
# chasing an at-speed budget that no mode has.
if {$mode eq "flow"} {
  set control_budget 0.0
} else {
  set control_budget $budget
}
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# reset
# rst_core_n asserts asynchronously and is released through the slice's own
# synchronizer, or reaches the registers directly when test_mode is high.
# Bound it to one core period and leave out hold, which has no meaning for
# an input with no clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
