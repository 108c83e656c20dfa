source flow/load.tcl

# synthesis buffers go, and repair builds them again from the placement
remove_buffers

global_placement -density $place_density

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
