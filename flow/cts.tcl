source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The SRAM clock pins leave the clock before the tree is built and get their
# own branch from the root after it. That branch has far fewer levels than the
# register tree, so the SRAMs are clocked about sram_clock_lead ahead. A grade
# that names sram_early_masters gives those macros a second branch, which leads
# by sram_early_lead.
set sram_clock_pins {}
set early_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {[[$inst getMaster] getName] in $sram_early_masters} {
        lappend early_clock_pins $pin
    } else {
        lappend sram_clock_pins $pin
    }
    $pin disconnect
}

# mean lead at one corner of the SRAMs of one branch over the registers
proc branch_lead {corner early} {
    set mean [mean_clock_arrival clk $corner]
    set values {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {([[$inst getMaster] getName] in $::sram_early_masters) != $early} continue
        lappend values [expr {$mean - [clock_arrival [get_pins [$inst getName]/A_CLK] $corner]}]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a second branch from the root net, started at the centroid of its pins
proc add_branch {name pins} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] ${name}_root]
    [$inst findITerm A] connect $::root_net
    [$inst findITerm X] connect $net
    set centre_x 0
    set centre_y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$centre_x / [llength $pins]}] [expr {$centre_y / [llength $pins]}]
    $inst setPlacementStatus PLACED
    foreach pin $pins {
        $pin connect $net
    }
    detailed_placement
    estimate_parasitics -placement
    clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::sram_clock_buffers \
        -sink_clustering_size $::clock_leaf_fanout -clk_nets [$net getName] {*}[options_of clock_tree_synthesis]
    return $inst
}

# register tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_fanout {*}[options_of clock_tree_synthesis]

# SRAM branch from the output of the root buffer
set port_net [[$block findBTerm clk] getNet]
set roots [lmap iterm [$port_net getITerms] { $iterm getInst }]
if {[llength $roots] != 1 || [[[lindex $roots 0] getMaster] getName] ne $clock_root_buffer} {
    error "clk drives [llength $roots] cells, not the one root buffer of the tree"
}
set root [lindex $roots 0]
set root_net [[$root findITerm X] getNet]
set branch_net [odb::dbNet_create $block sram_clock]
$branch_net setSigType CLOCK
set branch [odb::dbInst_create $block [$db findMaster $clock_root_buffer] sram_clock_root]
[$branch findITerm A] connect $root_net
[$branch findITerm X] connect $branch_net
# The branch starts at the centroid of the SRAM clock pins, which gives it the
# fewest levels to the ten macros spread over the die.
set centre_x 0
set centre_y 0
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    incr centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
$branch setLocation [expr {$centre_x / [llength $sram_clock_pins]}] [expr {$centre_y / [llength $sram_clock_pins]}]
$branch setPlacementStatus PLACED
foreach pin $sram_clock_pins {
    $pin connect $branch_net
}
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $sram_clock_buffers \
    -sink_clustering_size $clock_leaf_fanout -clk_nets [$branch_net getName] {*}[options_of clock_tree_synthesis]
if {[llength $early_clock_pins]} {
    set early_branch [add_branch sram_clock_early $early_clock_pins]
}

# port budgets from the built tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

set slow [lindex [dict keys $corners] 0]

# A grade with a second branch holds the register tree back until that branch
# leads by sram_early_lead: buffers go in front of the tree's first level and
# of the first branch, about 0.15 ns at the slow corner each.
if {[llength $early_clock_pins]} {
    set tree_delays 0
    while 1 {
        set early_lead [branch_lead $slow 1]
        if {$early_lead >= $sram_early_lead - $sram_clock_tolerance / 2 || $tree_delays == $register_tree_delays_max} break
        incr tree_delays
        set tree_loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $early_branch} {
                lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell $clock_root_buffer -load_pins $tree_loads \
            -buffer_name register_clock_delay_$tree_delays -net_name register_clock_delay_$tree_delays
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "register tree: %d delay buffers, second SRAM branch leads by %.3f ns" $tree_delays $early_lead]
    if {abs($early_lead - $sram_early_lead) > $sram_clock_tolerance} {
        error [format "the second SRAM branch leads the registers by %.3f ns, not %.3f" $early_lead $sram_early_lead]
    }
}

# A branch that leads by too much gets buffers in front of its root, each
# about 0.1 ns at the slow corner.
set delays 0
while 1 {
    set lead [dict get [report_sram_lead $::env(STAGE_DIR)/sram_lead.rpt] $slow]
    if {[llength $early_clock_pins]} {
        set lead [branch_lead $slow 0]
    }
    if {$lead <= $sram_clock_lead + $sram_clock_tolerance / 2 || $delays == $sram_branch_delays_max} break
    incr delays
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$branch getName]/A] \
        -buffer_name sram_clock_delay_$delays -net_name sram_clock_delay_$delays
    detailed_placement
    estimate_parasitics -placement
}
puts [format "SRAM branch: lead %.3f ns with %d delay buffers" $lead $delays]
if {abs($lead - $sram_clock_lead) > $sram_clock_tolerance} {
    error [format "the SRAM branch leads the registers by %.3f ns, not %.3f" $lead $sram_clock_lead]
}

# The clock nets above the leaves keep wider spacing, so that signal wires
# that an ECO takes away or routes beside them change their load little.
create_ndr -name clock_trunk -spacing *$clock_trunk_spacing
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "clock trunk nets with wider spacing: $trunks"

# setup, then hold in every scene
repair_design {*}[options_of repair_design]
repair_timing -setup {*}[setup_margin_option]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints $::env(STAGE_DIR)/check_setup.rpt

report_sram_lead $::env(STAGE_DIR)/sram_lead.rpt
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
