set clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The nets that revision B routes again (the output ports that change edge,
# with their port buffers) get its rule here too. The ECO then takes no more
# coupling away from the clock trunks than it puts back.
source eco/settings.tcl
source $::env(ECO_HOOKS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revb_nets {}
dict for {edge file} $revb_pin_orders {
    foreach name [read_pin_order $file] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$name of $file is no port of the design"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set old_edge [expr {$x >= $die_width - 1.0 ? "east" : $y <= 1.0 ? "south" : $x <= 1.0 ? "west" : "north"}]
        if {$old_edge eq $edge} continue
        set net [$bterm getNet]
        dict set revb_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            foreach other [[$iterm getInst] getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND CLOCK}} {
                    dict set revb_nets [$other_net getName] 1
                }
            }
        }
    }
}
create_ndr -name revb_spaced -spacing *$eco_spacing_factor
foreach name [dict keys $revb_nets] {
    assign_ndr -ndr revb_spaced -net $name
}
keep_nets_on_layers [dict keys $revb_nets] $eco_signal_layers
puts "nets held to revision B's rule: [dict size $revb_nets]"

global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $::env(STAGE_DIR)/corners_first.rpt

# repair on the global routes, which are updated where cells change
global_route -start_incremental
repair_design {*}[options_of repair_design]
repair_timing -setup {*}[setup_margin_option]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_diode
check_placement -verbose
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

estimate_parasitics -global_routing
check_constraints $::env(STAGE_DIR)/check_setup.rpt
report_corners $::env(STAGE_DIR)/corners.rpt
report_clock_latency > $::env(STAGE_DIR)/clock.rpt
report_clock_skew >> $::env(STAGE_DIR)/clock.rpt
report_clock_skew -hold >> $::env(STAGE_DIR)/clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_design_area > $::env(STAGE_DIR)/area.rpt
report_cell_usage > $::env(STAGE_DIR)/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
