# Fillers and the sign-off layout

# Placement keep-outs and fences have done their work. Fillers go under the
# keep-outs too, so that every row's n-well runs through to a tap, and the
# fences leave the database, since repair and legalization may have moved
# a fenced buffer a little outside its box.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
filler_placement $fill_cells
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches from the database in memory.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v
