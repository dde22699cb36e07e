# In shift and mbist the core reset runs from the pin through the reset
# synchronizer's bypass to every register of the top and, through each
# slice's own bypass, of the slices, within one core period. The resizer's
# fanout tree of single-strength buffers took 6.8 ns to the top's registers
# in run 13, and 5.8 ns behind the slice's bypass in run 21 (flat timing
# -0.501 ns at u_slice_3), so at both levels its buffers are taken out and
# the net behind the bypass is rebuilt as a tree of strong buffers,
# clustered by place, at most 8 loads each.
source $::env(TRK_ROOT)/flow/lib/sram_clock.tcl
set block [ord::get_db_block]
set tree_fanout 8
set tree_prefix trk_reset_tree

proc ::trk::reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trk: reset net [$net getName] has no driver"
}

proc ::trk::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# every buffer of the resizer's tree below a net
proc ::trk::tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![::trk::is_buffer $inst]} {
        continue
      }
      lappend found [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $found
}

proc ::trk::centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# groups of at most $size loads, split at the median along the longer side
proc ::trk::clusters {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    lappend points [list $iterm $px $py]
    lappend xs $px
    lappend ys $py
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach point [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $point 0]
  }
  foreach point [lrange $sorted $half end] {
    lappend second [lindex $point 0]
  }
  return [concat [::trk::clusters $first $size] [::trk::clusters $second $size]]
}

# a placed buffer on the net that takes the loads over on a net of its own
proc ::trk::drive_loads {net master name loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set load_net [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the net behind a reset synchronizer's test-mode bypass: the output of the
# first multiplexer that the synchronizer's second stage reaches through
# buffers (the slice's net has no name of its own after synthesis)
proc ::trk::bypass_net {stage_pattern} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match $stage_pattern [$inst getName]]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 1} {
    error "trk: [llength $stages] instances match $stage_pattern"
  }
  foreach load [::trk::loads_through_buffers [list [[[lindex $stages 0] findITerm Q] getNet]]] {
    set inst [$load getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "trk: no bypass multiplexer behind $stage_pattern"
}

# leaves on master_name; the levels above on upper_name where given, since
# they drive wires across the block
proc ::trk::build_reset_tree {net_name master_name fanout prefix {upper_name ""}} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "trk: no reset net $net_name"
  }
  set driver [::trk::reset_driver $net]
  set buffers [::trk::tree_buffers $net]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  set count [llength $loads]
  set master [[ord::get_db] findMaster $master_name]
  if {$upper_name eq ""} {
    set upper $master
  } else {
    set upper [[ord::get_db] findMaster $upper_name]
  }
  set level 0
  set added 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [::trk::clusters $loads $fanout] {
      lassign [::trk::centre $group] x y
      set buffer [::trk::drive_loads $net [expr {$level ? $upper : $master}] \
        "${prefix}_${level}_$index" $group $x $y]
      lappend next [$buffer findITerm A]
      incr index
      incr added
    }
    set loads $next
    incr level
  }
  lassign [[$driver getInst] getLocation] x y
  ::trk::drive_loads $net [[ord::get_db] findMaster sg13g2_buf_16] "${prefix}_root" $loads $x $y
  puts [format "trk: %s rebuilt: %d resizer buffers out, %d loads, %d buffers in %d levels (%s leaves, %s above)" \
    $net_name [llength $buffers] $count $added $level $master_name [$upper getName]]
}
