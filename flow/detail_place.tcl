source flow/setup.tcl
open_database $build/3_2_repair.odb

# The legalizer takes a partial blockage as a full one, so the density caps end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
write_db $build/3_place.odb
