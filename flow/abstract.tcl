# Abstract of a level for the level above

file mkdir $::env(LEVEL_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/views/$::env(DESIGN).lef
