source flow/handoff_load.tcl
read_def $::env(HANDOFF_DEF)

# The rules have a single process corner. Every corner is scaled from the one
# extraction by its capacitance factor, with resistance left as extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

dict for {corner views} $handoff_corners {
    set scale [lindex $views 2]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::env(HANDOFF_DIR)/${design}_[corner_view $corner].spef
}
