# Placement regions are released before the tree, because the legaliser keeps
# the new clock buffers out of them
foreach region [[ord::get_db_block] getRegions] {
  utl::info FLW 950 "releasing placement region [$region getName]"
  odb::dbRegion_destroy $region
}
