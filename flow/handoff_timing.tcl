source flow/handoff_load.tcl

set corner $::env(HANDOFF_CORNER)
set view ${design}_[corner_view $corner]
read_corner_liberty $corner
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_DIR)/$view.spef
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $view -cell_name $design $::env(HANDOFF_DIR)/$view.lib
