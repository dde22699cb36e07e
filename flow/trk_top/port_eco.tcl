# Port registers on the routed top, on extracted parasitics.
#
# Signoff counts as port registers of a clock every register on a path to
# or from a port with a budget on that clock, and the constraints give the
# scan ports the dump ports' budget outside shift, so the last register of
# each top chain is one of them. The clock-tree stage balances the
# interface ports' registers only (port_registers.tcl). In run 24 signoff
# found chain 8's last register, u_snapshot.u_to_core.q[2], 0.507 ns
# after clk_core's mean at the slow corner, against 0.5, with every
# interface register within it.
#
# This stage reads the routed database with the parasitics of its own
# extraction, takes every port register of each clock as signoff does,
# and moves each one that arrives more than eco_port_margin after the
# clock's mean at the slow corner from its leaf to the net that drives the
# leaf's buffer, where that net has a free load and the move brings the
# register nearer the mean, the new arrival taken as the upper net's
# arrival plus the register's own leaf wire. Both nets lose their wires
# and are routed again. The stage then puts a clock buffer before the
# registers of any clock net whose slew at their pins is over its bound
# (::trk::split_slow_clock_nets below), and a buffer at each SRAM output
# whose load is near its limit (::trk::buffer_loaded_sram_outputs). No
# other net or cell changes.

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TRK_ROUTED)
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stem.$corner.spef
}

source $::env(TRK_ROOT)/flow/lib/rebuffer_chains.tcl
source $::env(TRK_ROOT)/flow/trk_top/port_registers.tcl
source $::env(TRK_ROOT)/flow/lib/pin_buffer.tcl

namespace eval ::trk {
  # every port with a budget on the clock, the scan ports included
  variable eco_port_groups {
    clk_core {dump_* nco_* scan_in* scan_out*}
    clk_fab {ahb_* scan_in* scan_out*}
  }
  variable eco_port_margin 0.4
}

# A clock net that the clock-tree stage's moves left long can fail
# signoff's clock slew, 150 ps at the typical corner: in run 26 seven NCO
# merge port registers hung on clknet_6_39_0_clk_core_regs, whose
# sg13g2_buf_16 stood some 850 um east of them, and read 156.1 ps at
# typical and 191.4 ps at slow. The slow corner is the one loaded here, so
# the bound is taken there at 1.1 times 150 ps, and the ratio of 1.23
# between the corners leaves some 134 ps at typical. Each net whose
# register clock pins read over it gets a sg13g2_buf_16 at the centroid of
# those registers, fed from the net, and the registers move to its output;
# the net's other loads stay. The new buffer adds its delay to those
# registers only, which the port skew and the hold of signoff's run judge.
namespace eval ::trk {
  variable eco_clock_slew 0.165
}

# detailed placement of the new cells whose names match the pattern, with
# every other placed cell held where it stands
proc ::trk::legalize_new {pattern} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc ::trk::split_slow_clock_nets {} {
  variable eco_clock_slew
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set slow [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      error "trk: no clock pin on [$inst getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $eco_clock_slew} {
      dict lappend slow [[$clk getNet] getName] $clk
      puts [format "trk: %s clock slew %.1f ps at slow" [$inst getName] [expr {$slew * 1000}]]
    }
  }
  set nets {}
  set count 0
  dict for {name clks} $slow {
    set net [$block findNet $name]
    if {[::trk::driver_output $net] eq ""} {
      puts "trk: $name has no buffer driving it, left"
      continue
    }
    set x 0
    set y 0
    foreach clk $clks {
      lassign [[$clk getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set n [llength $clks]
    set buffer [odb::dbInst_create $block $master trk_clock_split_$count]
    set split [odb::dbNet_create $block trk_clock_split_${count}_net]
    $split setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $split setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach clk $clks {
      $clk disconnect
      $clk connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
    $buffer setPlacementStatus PLACED
    puts "trk: $n registers of $name moved behind [$buffer getName]"
    lappend nets $net $split
    incr count
  }
  if {$count} {
    ::trk::legalize_new trk_clock_split_*
  }
  return $nets
}

# The second ECO round resizes gates on setup paths on the first round's
# extraction and checks no driver's load after it. In run 31 the load of
# u_snap_0's B_DOUT[12], a 200 um wire to a repeater that the round had
# grown, read 64.67 fF at signoff against the SRAM's Liberty limit of 64
# fF, and the flow's extraction read it just at the limit, where
# report_check_types -violators does not list it. This stage reads each
# SRAM output's load on its own extraction at the slow corner and puts a
# sg13g2_buf_8 at every output whose load is over eco_sram_cap of the
# limit, as the ECO rounds do for a macro output over it.
namespace eval ::trk {
  variable eco_sram_cap_limit 0.064
  variable eco_sram_cap 0.95
}

proc ::trk::buffer_loaded_sram_outputs {} {
  variable eco_sram_cap_limit
  variable eco_sram_cap
  set block [ord::get_db_block]
  set nets {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      sta::redirect_string_begin
      report_net -corner slow -digits 5 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)} $text -> load]} {
        error "trk: no load read for [$net getName]"
      }
      if {$load <= $eco_sram_cap * $eco_sram_cap_limit} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set buffer [::trk::buffer_at_pin $iterm trk_sram_out_buffer_$count]
      puts [format "trk: %s drives %.2f fF, buffered by %s" $name [expr {$load * 1000}] [$buffer getName]]
      lappend nets $net [$block findNet trk_sram_out_buffer_${count}_net]
      incr count
    }
  }
  puts "trk: $count SRAM outputs over [expr {$eco_sram_cap * 100}]% of their load limit buffered"
  if {$count} {
    ::trk::legalize_new trk_sram_out_buffer_*
  }
  return $nets
}

# arrival of the clock at a tree pin at the slow corner, in seconds; a
# pin of the clock tree carries its one clock
proc ::trk::pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "trk: no pin $name"
  }
  return [::trk::mean_arrival [list $pin]]
}

# the output pin name of the buffer that drives a net, or ""
proc ::trk::driver_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc ::trk::port_eco {} {
  variable eco_port_groups
  variable eco_port_margin
  set block [ord::get_db_block]
  set margin [expr {$eco_port_margin * 1e-9}]
  set nets [dict create]
  dict for {clock_name patterns} $eco_port_groups {
    set registers [::trk::port_registers $patterns]
    set arrivals [::trk::port_arrivals $registers $clock_name]
    if {![dict size $arrivals]} {
      error "trk: no port registers of $clock_name found"
    }
    set mean [::trk::clock_mean $clock_name]
    set times [dict values $arrivals]
    puts [format "trk: %s %d port registers, %.3f to %.3f ns from the mean of %.3f ns" \
      $clock_name [dict size $arrivals] \
      [expr {([tcl::mathfunc::min {*}$times] - $mean) * 1e9}] \
      [expr {([tcl::mathfunc::max {*}$times] - $mean) * 1e9}] [expr {$mean * 1e9}]]
    # moves are decided on the routed arrivals before any of them
    set moves {}
    dict for {name time} $arrivals {
      if {$time - $mean <= $margin} {
        continue
      }
      set clk [[$block findInst $name] findITerm CLK]
      set leaf [$clk getNet]
      set parent [::trk::net_above $leaf]
      if {$parent eq "" || [llength [$parent getBTerms]] || [::trk::load_count $parent] >= 8} {
        puts [format "trk: %s %s %.3f ns after the mean, left: no free net above" $clock_name $name \
          [expr {($time - $mean) * 1e9}]]
        continue
      }
      set leaf_out [::trk::pin_arrival [::trk::driver_output $leaf]]
      set parent_out [::trk::pin_arrival [::trk::driver_output $parent]]
      if {$leaf_out eq "" || $parent_out eq ""} {
        error "trk: no arrival on the tree above $name"
      }
      set now [expr {$parent_out + $time - $leaf_out}]
      if {abs($now - $mean) >= abs($time - $mean) || $mean - $now > $margin} {
        puts [format "trk: %s %s %.3f ns after the mean, left: %.3f ns a level up" $clock_name $name \
          [expr {($time - $mean) * 1e9}] [expr {($now - $mean) * 1e9}]]
        continue
      }
      lappend moves [list $clk $leaf $parent]
      puts [format "trk: %s %s from %.3f to about %.3f ns after the mean, on %s" $clock_name $name \
        [expr {($time - $mean) * 1e9}] [expr {($now - $mean) * 1e9}] [$parent getName]]
    }
    foreach move $moves {
      lassign $move clk leaf parent
      $clk disconnect
      $clk connect $parent
      dict set nets [$leaf getName] $leaf
      dict set nets [$parent getName] $parent
    }
  }
  return [dict values $nets]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set nets [::trk::port_eco]
lappend nets {*}[::trk::split_slow_clock_nets]
lappend nets {*}[::trk::buffer_loaded_sram_outputs]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trk: [llength $nets] nets rerouted"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/port_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(TRK_ECO).odb
write_sdc $::env(RESULTS_DIR)/$::env(TRK_ECO).sdc
