# Fillers and the sign-off layout

# Placement keep-outs hold no cells now. Fillers go under them too, so that
# every row's n-well runs through to a tap.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches from the database in memory.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v
