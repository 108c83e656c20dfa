set clock_tree_built 1
source flow/load.tcl
source eco/settings.tcl

set block [ord::get_db_block]

# The router moves wires under dont_touch to make way, but never fixed ones,
# so every net but those that the edit touched is fixed while it routes.
set handle [open [file dirname $::env(STAGE_INPUT)]/touched_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle
if {![llength $touched]} { error "eco: no touched net to route" }
set fixed {}
foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net setWireType FIXED
    lappend fixed $net
}
puts "eco: [llength $touched] nets to route, [llength $fixed] held"
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1] -verbose 1

foreach net $fixed {
    $net setWireType ROUTED
}

# A diode would be a base-layer cell, so antenna faults are left for the
# report and mended by routing alone.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
check_placement -verbose

# timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$design.spef
read_spef $::env(STAGE_DIR)/$design.spef
check_constraints $::env(STAGE_DIR)/check_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
