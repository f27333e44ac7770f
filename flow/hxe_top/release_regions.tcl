# Region release after placement

source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl

# Remove the spine's regions once every cell is legal
# The clock tree and later repairs add cells that join no group, and the
# legalizer would keep them out of the fenced bands, which fill the spine.
# From here on cells move only locally, so the bands are not needed.
set block [ord::get_db_block]
set released [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Regions: $released released after detailed placement"
