# Setup repair's TNS passes can string single-fanout buffers one after
# another on a net that they do not mend: the slice of run 12 had 72 of them
# in a row after the post-tree repair, 5.5 ns of the 6.6 ns path from
# u_disc.noise_channel to u_disc.dll_pair_denominator once routed. Such
# chains are taken out here and the repair is run again without buffering.

namespace eval ::trk {}

proc ::trk::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the net on a buffer's input or output
proc ::trk::buffer_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# the only load of a net, or "" when it has several, a port or none
proc ::trk::single_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

# Chains of at least min_len repair buffers, each the only load of the
# one before; their names are returned and, unless dry, the buffers removed.
proc ::trk::remove_rebuffer_chains {{min_len 3} {dry 0}} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && [::trk::is_buffer $inst]
        && ![$inst isDoNotTouch]} {
      dict set members [$inst getName] $inst
    }
  }
  set next [dict create]
  set has_prev [dict create]
  dict for {name inst} $members {
    set load [::trk::single_load [::trk::buffer_net $inst X]]
    if {$load ne "" && [dict exists $members [$load getName]]} {
      dict set next $name [$load getName]
      dict set has_prev [$load getName] 1
    }
  }
  set removed {}
  set chains 0
  dict for {name inst} $members {
    if {[dict exists $has_prev $name] || ![dict exists $next $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_len} {
      incr chains
      lappend removed {*}$chain
      puts "trk: rebuffer chain of [llength $chain] from [lindex $chain 0] to [lindex $chain end]"
    }
  }
  puts "trk: [llength $removed] buffers in $chains rebuffer chains of $min_len or more"
  # remove_buffers with no argument would strip every buffer in the design
  if {!$dry && [llength $removed]} {
    remove_buffers {*}$removed
  }
  return $removed
}
