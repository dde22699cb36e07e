namespace eval ::trk {}

# A sg13g2_buf_8 at an output pin, placed on the pin and left for the
# caller to legalise: it drives every input that the pin drove, on a new
# net NAME_net. Returns the buffer.
proc ::trk::buffer_at_pin {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set loads [odb::dbNet_create $block ${name}_net]
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      $other disconnect
      $other connect $loads
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
