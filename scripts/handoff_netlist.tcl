read_db $::env(TRK_DB)
set block [ord::get_db_block]
set design [$block getName]

# scan chains are stitched
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match scan_in* $name]} {
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      error "handoff_netlist: $name of $design reaches no cell"
    }
  } elseif {[string match scan_out* $name]} {
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* $driver]} {
      error "handoff_netlist: $name of $design is not driven by a scan chain"
    }
  }
}

# supply ports
# The top's supply pins are the chip's ten taps, several to a net. The
# netlist gives each supply net one port of its own name instead, which
# is what the chip's LVS connects. The writer keeps the old pins in the
# port list, so they are taken out of the text afterwards.
set supplies {}
set merged {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  lappend supplies $name
  if {[$block findBTerm $name] ne "NULL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lappend merged [$bterm getName]
    odb::dbBTerm_destroy $bterm
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
}
if {![llength $supplies]} {
  error "handoff_netlist: $design has no supply nets"
}

set draft $::env(TRK_NETLIST).draft
write_verilog -include_pwr_gnd -remove_cells $::env(TRK_FILL_CELLS) $draft

set input [open $draft]
set output [open $::env(TRK_NETLIST) w]
set declared {}
while {[gets $input line] >= 0} {
  set words [string trim $line " ,;"]
  if {$words in $merged} {
    continue
  }
  if {[lindex $words 0] eq "inout"} {
    if {[lindex $words 1] in $merged} {
      continue
    }
    lappend declared [lindex $words 1]
  }
  puts $output $line
}
close $input
close $output
file delete $draft

foreach name $supplies {
  if {$name ni $declared} {
    error "handoff_netlist: the netlist of $design has no supply port $name"
  }
}
puts "handoff_netlist: $::env(TRK_NETLIST), supply ports [lsort $supplies]"
