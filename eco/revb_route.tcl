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
# A signal wire that it moves beside a clock leaf loads that leaf, so every
# net that kept its wires is held while the touched nets route, but the nets
# of the cells beside the moved buffers, whose fixed wires could shut in
# their pins. Where they still do, the router stops before it routes, and the
# next try holds only the clock nets.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($eco_neighbour_margin * $dbu)}]
set areas {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc beside_a_move {box} {
    global areas
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { return 1 }
    }
    return 0
}
proc hold_nets {level} {
    global block
    set free_nets {}
    if {$level eq "neighbours"} {
        foreach inst [$block getInsts] {
            if {![beside_a_move [$inst getBBox]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set free_nets [$net getName] 1 }
            }
        }
    }
    set fixed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free_nets [$net getName]]} continue
        if {$level eq "clocks" && [$net getSigType] ne "CLOCK"} continue
        $net setWireType FIXED
        lappend fixed $net
    }
    puts "eco: [llength $fixed] nets held ($level)"
    return $fixed
}

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach level {neighbours clocks} {
    set fixed [hold_nets $level]
    set failed [catch {
        detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
            -top_routing_layer [lindex $routing_layers 1] -verbose 1
    } message]
    foreach net $fixed {
        $net setWireType ROUTED
    }
    if {!$failed} break
    if {![string match *DRT-0073* $message] || $level eq "clocks"} { error $message }
    puts "eco: pins shut in with the $level held free: $message"
}
set handle [open $::env(STAGE_DIR)/held.txt w]
puts $handle "$level [llength $fixed]"
close $handle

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
