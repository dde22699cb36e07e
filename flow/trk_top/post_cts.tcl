# The fabric clock's registers lie up to a millimetre apart, and the tree
# left leaf wires of 800 um (304 ps of clock slew at the typical corner in
# run 12), so long clock wires are buffered before the common steps.
repair_clock_nets -max_wire_length 250
estimate_parasitics -placement

source $::env(TRK_ROOT)/flow/lib/post_cts.tcl

# snapshot port B ahead of its clk_core capture registers, then repair
# again around it
::trk::tap_port_b
estimate_parasitics -placement
repair_timing_helper
# This repair can leave a chain of repair buffers too (three in run 18),
# and the route-stage ECO cannot take one out under incremental global
# routing (GRT-0703), so chains go here, before routing.
if {[llength [::trk::remove_rebuffer_chains 3]]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
}

# port registers near their clock's mean arrival (clocking reference)
source $::env(TRK_ROOT)/flow/trk_top/port_registers.tcl
::trk::balance_port_registers
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
