# scan flops go in before the power grid, which scan_replace cannot
# handle on this kit
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "trk: $scan_flops scan flops"
