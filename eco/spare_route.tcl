set clock_tree_built 1
source flow/load.tcl
source eco/settings.tcl
source eco/spare_settings.tcl

set block [ord::get_db_block]

# The router moves wires under dont_touch to make way, but never fixed ones,
# so every net but those that the edit touched is fixed while it routes.
set handle [open [file dirname $::env(STAGE_INPUT)]/touched_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle
if {![llength $touched]} { error "eco: no touched net to route" }
# The nets of the cells beside each used spare stay free as well, since their
# fixed wires can shut in the spare's pins.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($patch_neighbour_margin * $dbu)}]
set boxes {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no touched net $name" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set free_nets $touched
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach {name area} $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
        }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend free_nets [$net getName] }
    }
}
set free_nets [lsort -unique $free_nets]

set fixed {}
foreach net [$block getNets] {
    if {[$net getName] in $free_nets || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net setWireType FIXED
    lappend fixed $net
}
puts "eco: [llength $touched] nets to route, [expr {[llength $free_nets] - [llength $touched]}] beside the used spares free, [llength $fixed] held"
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
