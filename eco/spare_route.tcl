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
# fixed wires can shut in the spare's pins. Where they still do, the router
# stops before it routes, and the next try frees every net whose wires pass
# over a used spare, then every net but the clock nets.
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no touched net $name" }
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} { lappend spares [$iterm getInst] }
    }
}
set spares [lsort -unique $spares]
set margin [expr {round($patch_neighbour_margin * $dbu)}]
set boxes [lmap inst $spares {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
proc over_a_spare {box} {
    global boxes
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { return 1 }
    }
    return 0
}

proc hold_nets {level} {
    global block touched
    set free_nets [lmap name $touched { list $name 1 }]
    set free_nets [concat {*}$free_nets]
    foreach inst [$block getInsts] {
        if {![over_a_spare [$inst getBBox]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set free_nets [$net getName] 1 }
        }
    }
    set fixed {}
    foreach net [$block getNets] {
        if {[dict exists $free_nets [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {$level eq "wires" && [$net getSigType] ne "CLOCK" && [over_a_spare [[$net getWire] getBBox]]} continue
        if {$level eq "clocks" && [$net getSigType] ne "CLOCK"} continue
        $net setWireType FIXED
        lappend fixed $net
    }
    puts "eco: [llength $touched] nets to route, [llength $fixed] held ($level)"
    return $fixed
}

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set routed 0
foreach level {neighbours wires clocks} {
    set fixed [hold_nets $level]
    set failed [catch {
        detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
            -top_routing_layer [lindex $routing_layers 1] -verbose 1
    } message]
    foreach net $fixed {
        $net setWireType ROUTED
    }
    if {!$failed} {
        set routed 1
        break
    }
    if {![string match *DRT-0073* $message]} { error $message }
    puts "eco: pins shut in with the $level held free: $message"
}
if {!$routed} { error "eco: the used spares' pins stay shut in with only the clock nets held" }
set handle [open $::env(STAGE_DIR)/held.txt w]
puts $handle "$level [llength $fixed]"
close $handle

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
