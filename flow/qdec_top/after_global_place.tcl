# RELEASE REGIONS

# The regions have done their work once the units stand in their strips.
# Buffers that repair adds later join no group, and the placer would put them
# outside every region, in the south strip, so the regions are removed here.
set block [ord::get_db_block]
unset_dont_touch [get_cells $::port_buffers]
foreach name $::test_tree_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] .. common after_global_place.tcl]
