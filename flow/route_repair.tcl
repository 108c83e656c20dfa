set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc worst_slack {side} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}

# timing on the routed wires
extract_parasitics -ext_model_file $rules
write_spef $::env(STAGE_DIR)/routed.spef
read_spef $::env(STAGE_DIR)/routed.spef
report_corners $::env(STAGE_DIR)/corners_routed.rpt
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "routed: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]

# A routed layout that misses setup by less than route_repair_setup_margin,
# or misses hold, is repaired in place: the changed and moved cells' nets lose
# their wires and are routed again, and every other wire stays.
set repaired 0
if {$setup < $route_repair_setup_margin || $hold < 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_repair_setup_margin
    repair_timing -hold -hold_margin $route_repair_hold_margin
    detailed_placement
    check_placement -verbose

    set touched_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        incr repaired
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "route repair: $repaired cells added, changed or moved, [dict size $touched_nets] nets routed again"

    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
    detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc_filled.rpt
    extract_parasitics -ext_model_file $rules
}
set handle [open $::env(STAGE_DIR)/repair.rpt w]
puts $handle [format "routed setup %.3f hold %.3f cells %d" $setup $hold $repaired]
close $handle

# timing on the extracted wires
write_spef $::env(STAGE_DIR)/$design.spef
read_spef $::env(STAGE_DIR)/$design.spef
report_sram_lead $::env(STAGE_DIR)/sram_lead.rpt
check_constraints $::env(STAGE_DIR)/check_setup.rpt
report_corners $::env(STAGE_DIR)/corners.rpt
report_clock_latency > $::env(STAGE_DIR)/clock.rpt
report_clock_skew >> $::env(STAGE_DIR)/clock.rpt
report_clock_skew -hold >> $::env(STAGE_DIR)/clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_design_area > $::env(STAGE_DIR)/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
