# The slices' abstract has no antenna figures, so a top wire that ends on
# a slice input, or that a slice output drives into the top's gates, is
# never checked against those gates. A diode beside each such pin and
# gate protects them.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "trk_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set boxes [list [$iterm getBBox]]
    } else {
      set boxes {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend boxes [[$load getInst] getBBox]
        }
      }
    }
    foreach box $boxes {
      set diode [odb::dbInst_create $block $master "slice_diode_$count"]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
}
puts "trk: $count slice pin diodes"

source $::env(TRK_ROOT)/flow/lib/port_diodes.tcl
