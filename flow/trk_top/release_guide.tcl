# The AHB slave's guide has served global placement. The resizer and
# detailed placement would treat it as a fence, so it goes here.
source $::env(TRK_ROOT)/flow/lib/connect.tcl
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "trk: placement guides removed"
