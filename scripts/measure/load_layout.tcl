source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach name {LAYOUT SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "measure: $name names no file"
    }
}

# views as the flow reads them
set views {sg13g2_tech sg13g2_stdcell sg13g2_stdcell sg13g2_stdcell}
foreach master $macro_masters {
    lappend views $master sg13g2_sram
}
foreach {name folder} $views {
    if {[file exists $platform/lef/$name.lef]} {
        read_lef $platform/lef/$name.lef
    } else {
        read_lef $kit/$folder/lef/$name.lef
    }
}

# one corner, the slow one unless CORNER names another of the flow's corners
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![dict exists $corners $corner]} {
    error "measure: CORNER is $corner, not one of [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_view macro_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib
}

read_def $::env(LAYOUT)
if {[ord::get_db_block] eq "NULL"} {
    error "measure: $::env(LAYOUT) gave no design"
}

# Port budgets count from the built tree's mean arrival only once this is set.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The router's placement estimates price the clock trunks by the flow's
# routing layers. Openroad's estimates do not use them.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# parasitics
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
    # Extraction of a layout without wires gives no error, only empty nets,
    # so an unrouted layout is refused here.
    set routed 0
    set signal 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
        incr signal
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    puts "measure: $routed of $signal signal nets have wires"
    if {$routed < 0.99 * $signal} {
        error "measure: only $routed of $signal signal nets have wires, so $::env(LAYOUT) is not routed"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(OUTPUT).spef
    write_spef $spef
    read_spef $spef
} elseif {[file isfile $parasitics]} {
    read_spef $parasitics
} else {
    error "measure: PARASITICS is $parasitics, not placement, extract or a SPEF"
}
