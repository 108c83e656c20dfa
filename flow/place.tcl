source flow/load.tcl

# Every switching port meets a buffer of its own, as sign-off asks. The clock
# gets its root buffer from the tree.
buffer_ports

# legal start and electrical repair
estimate_parasitics -placement
repair_design {*}[options_of repair_design]
detailed_placement

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# every endpoint constrained
estimate_parasitics -placement
check_constraints $::env(STAGE_DIR)/check_setup.rpt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 > $::env(STAGE_DIR)/hold.rpt
report_worst_slack -max > $::env(STAGE_DIR)/slack.rpt
report_wns >> $::env(STAGE_DIR)/slack.rpt
report_tns >> $::env(STAGE_DIR)/slack.rpt
report_design_area >> $::env(STAGE_DIR)/slack.rpt
report_cell_usage > $::env(STAGE_DIR)/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
write_verilog $::env(STAGE_DIR)/$design.v
