set clock_tree_built 1
source flow/load.tcl
source eco/settings.tcl

# the clock nets keep the dont_touch of the edit stage
set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net isDoNotTouch]} { incr held }
}
if {!$held} {
    error "eco: the clock nets are not held"
}

# The router moves wires under dont_touch to make way, but never fixed ones.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setWireType FIXED }
}
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1] -verbose 1

foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setWireType ROUTED }
}

# The router's antenna repair refills the room beside its diodes with decap
# cells, which break rule M1.b, so they give way to fill cells.
set decaps 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr decaps
    }
}
puts "eco: $decaps decap cells of the router replaced by fill"

# fill in the gaps
# New fill takes its own prefix, so that no name of revision A's fill is reused.
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc_filled.rpt

# timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$design.spef
read_spef $::env(STAGE_DIR)/$design.spef
check_constraints $::env(STAGE_DIR)/check_setup.rpt
report_corners $::env(STAGE_DIR)/corners.rpt
report_clock_latency > $::env(STAGE_DIR)/clock.rpt
report_clock_skew >> $::env(STAGE_DIR)/clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_checks -path_delay max -to [get_ports {rx_out_data[*] rx_out_valid}] -group_path_count 5 > $::env(STAGE_DIR)/rx_out.rpt
report_design_area > $::env(STAGE_DIR)/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
