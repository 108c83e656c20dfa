set clock_tree_built 1
source flow/load.tcl

check_placement
write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$design.v
