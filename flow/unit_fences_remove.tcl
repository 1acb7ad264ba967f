# The fences of unit_fences.tcl hold only global placement.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if { [string match fence_* [$group getName]] } {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if { [string match fence_* [$region getName]] } {
    odb::dbRegion_destroy $region
  }
}
