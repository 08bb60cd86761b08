source [file dirname [info script]]/gpl.tcl

# STRIP CEILING OFF
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_stage gpl
