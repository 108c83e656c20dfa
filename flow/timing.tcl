source flow/load.tcl

estimate_parasitics -placement
check_constraints $::env(STAGE_DIR)/check_setup.rpt
report_checks -path_delay max -group_path_count 20 > $::env(STAGE_DIR)/setup.rpt
report_worst_slack -max > $::env(STAGE_DIR)/slack.rpt
report_wns >> $::env(STAGE_DIR)/slack.rpt
report_tns >> $::env(STAGE_DIR)/slack.rpt
