set clock_tree_built 1
source flow/load.tcl
source eco/settings.tcl
source $::env(ECO_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# frozen clock network
# The router leaves wires under dont_touch where they are, so the clock nets
# keep their revision A wiring, and repair leaves the tree's cells alone.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
if {![llength $clock_nets]} {
    error "eco: no clock net in [file tail $::env(STAGE_INPUT)]"
}
puts "eco: [llength $clock_nets] clock nets held"

proc on_track {value pitch} { expr {round($value / $pitch) * $pitch} }

# pin places of each changed edge, by the rules of revision A's floorplan
proc pin_places {edge names} {
    upvar #0 die_width width pin_pitch_tracks tracks east_pins_start east_start
    upvar #0 south_free_x south_x south_pins_offset south_offset
    switch $edge {
        south {
            set position [on_track [expr {$south_x + $south_offset}] 0.48]
            set pitch [expr {$tracks * 0.48}]
        }
        east {
            set position [on_track $east_start 0.42]
            set pitch [expr {$tracks * 0.42}]
        }
        default { error "eco: no pin rule for the $edge edge" }
    }
    set places {}
    foreach name $names {
        switch $edge {
            south { dict set places $name [list $position 0.5] }
            east  { dict set places $name [list [expr {$width - 0.5}] $position] }
        }
        set position [expr {$position + $pitch}]
    }
    return $places
}
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# repair and the incremental routes follow every edit from here on
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# pins that move
# A pin is moved only where its place differs from the order's. The ports that
# keep their edge must already stand exactly where the order puts them.
set moved_ports {}
dict for {edge file} $revb_pin_orders {
    dict for {name place} [pin_places $edge [read_pin_order $file]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: $name of $file is no port of the design"
        }
        lassign [pin_centre $bterm] x y
        lassign $place new_x new_y
        if {abs($x - $new_x) < 0.01 && abs($y - $new_y) < 0.01} continue
        set old_edge [expr {$x >= $die_width - 1.0 ? "east" : $y <= 1.0 ? "south" : $x <= 1.0 ? "west" : "north"}]
        if {$old_edge eq $edge} {
            error "eco: $name stands at ($x, $y) on the $edge edge, not where $file puts it"
        }
        place_pin -pin_name $name -layer Metal2 -location $place -pin_size {0.3 1.0} -force_to_die_boundary -placed_status
        lappend moved_ports $bterm
    }
}
puts "eco: [llength $moved_ports] pins moved"

# port buffers follow their pins
set moved_cells {}
foreach bterm $moved_ports {
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set buffer [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "eco: [$bterm getName] is not driven by one port buffer"
    }
    lassign [pin_centre $bterm] x
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {round($x * $dbu) - $width / 2}] [expr {[$core yMin] + round($port_buffer_row_offset * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend moved_cells $buffer
}

# fill out of the way of the moved cells
set reach {}
foreach cell $moved_cells {
    set box [$cell getBBox]
    foreach {side value} [list xMin [$box xMin] yMin [$box yMin] xMax [$box xMax] yMax [$box yMax]] {
        if {![dict exists $reach $side]} {
            dict set reach $side $value
        } elseif {$side in {xMin yMin}} {
            dict set reach $side [expr {min([dict get $reach $side], $value)}]
        } else {
            dict set reach $side [expr {max([dict get $reach $side], $value)}]
        }
    }
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [dict get $reach xMin] || [$box xMin] >= [dict get $reach xMax]} continue
    if {[$box yMax] <= [dict get $reach yMin] || [$box yMin] >= [dict get $reach yMax]} continue
    foreach cell $moved_cells {
        set cell_box [$cell getBBox]
        if {[$box xMax] <= [$cell_box xMin] || [$box xMin] >= [$cell_box xMax]} continue
        if {[$box yMax] <= [$cell_box yMin] || [$box yMin] >= [$cell_box yMax]} continue
        odb::dbInst_destroy $inst
        incr removed_fill
        break
    }
}
puts "eco: $removed_fill fill cells removed under the moved cells"

# legalise the moved cells alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $moved_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the touched nets lose their wires and are routed again
set touched_nets {}
foreach bterm $moved_ports {
    dict set touched_nets [[$bterm getNet] getName] [$bterm getNet]
}
foreach inst $moved_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
# New wires keep off the clock trunks, which run on Metal4 and Metal5, and
# keep twice the spacing from their neighbours, because coupling onto the
# fixed clock wires would move the clock arrival of their registers.
create_ndr -name eco_spaced -spacing *$eco_spacing_factor
foreach name [dict keys $touched_nets] {
    assign_ndr -ndr eco_spaced -net $name
}
keep_nets_on_layers [dict keys $touched_nets] $eco_signal_layers

dict for {name net} $touched_nets {
    if {[$net isDoNotTouch]} {
        error "eco: $name would be routed again, but the clock network is held"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [dict size $touched_nets] nets routed again"

# figures at global route
set handle [open $::env(STAGE_DIR)/eco.rpt w]
puts $handle "pins moved [llength $moved_ports]"
puts $handle "cells moved [llength $moved_cells]"
puts $handle "fill removed $removed_fill"
puts $handle "nets routed again [dict size $touched_nets]"
close $handle

estimate_parasitics -global_routing
check_constraints $::env(STAGE_DIR)/check_setup.rpt
report_corners $::env(STAGE_DIR)/corners.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_checks -path_delay max -to [get_ports {rx_out_data[*] rx_out_valid}] -group_path_count 5 > $::env(STAGE_DIR)/rx_out.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
