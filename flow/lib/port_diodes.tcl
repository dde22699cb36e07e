# The level above sees this block through an abstract without antenna
# figures, so its wires into an input are never checked against the gates
# here. A diode beside every input pin protects them.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $master "port_diode_$count"]
  $diode setLocation [$box xMin] [$box yMax]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
global_connect
detailed_placement
check_placement
puts "trk: $count port diodes"
