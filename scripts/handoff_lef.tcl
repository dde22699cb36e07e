read_db $::env(TRK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# keep-out
# The top's router is kept out of it by obstructions on every layer below
# TopMetal2. The abstract leaves those layers open there, because the chip
# places its process monitor and the monitor's sense lines in it.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    if {[llength $keepout] && [list [$box xMin] [$box yMax]] ne [list $keepout_x $keepout_y]} {
      error "handoff_lef: the keep-out obstructions of $::env(TRK_DB) differ between layers"
    }
    set keepout_x [$box xMin]
    set keepout_y [$box yMax]
    lappend keepout [[$box getTechLayer] getName]
  }
}
if {![llength $keepout]} {
  error "handoff_lef: $::env(TRK_DB) has no keep-out obstruction at the south east corner"
}

# nothing of the grid below TopMetal2 may lie in it
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layer via
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $keepout} {
          continue
        }
      }
      if {[$sbox xMax] > $keepout_x && [$sbox yMin] < $keepout_y} {
        error "handoff_lef: [$net getName] has a $layer shape in the keep-out"
      }
    }
  }
}

set draft $::env(TRK_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

# Each layer of the keep-out is obstructed over the whole die in the
# draft, and gets the die less the keep-out instead.
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set die_rect [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set input [open $draft]
set output [open $::env(TRK_LEF) w]
set layer ""
set opened {}
while {[gets $input line] >= 0} {
  set words [string map {";" ""} [string trim $line]]
  if {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {[lindex $words 0] eq "RECT" && $layer in $keepout
      && [lmap value [lrange $words 1 4] {format %.3f $value}] eq $die_rect} {
    set indent [string range $line 0 [string first RECT $line]-1]
    puts $output "${indent}RECT  [um [$die xMin]] [um [$die yMin]] [um $keepout_x] [um [$die yMax]] ;"
    puts $output "${indent}RECT  [um $keepout_x] [um $keepout_y] [um [$die xMax]] [um [$die yMax]] ;"
    lappend opened $layer
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $draft

foreach layer $keepout {
  if {$layer ni $opened} {
    error "handoff_lef: the abstract has no die-wide obstruction on $layer to open the keep-out in"
  }
}
puts "handoff_lef: $::env(TRK_LEF), keep-out open on [lsort $opened]"
