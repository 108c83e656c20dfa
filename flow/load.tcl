source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    # Sign-off reads the flow platform's LEF of a view where it has one, and
    # the kit's otherwise. The layout is made with the same views, because the
    # platform's technology LEF names its via rules differently.
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    set views {sg13g2_tech sg13g2_stdcell sg13g2_stdcell sg13g2_stdcell}
    foreach master $macro_masters {
        lappend views $master sg13g2_sram
    }
    foreach {name folder} $views {
        if {[file exists $platform/$name.lef]} {
            read_lef $platform/$name.lef
        } else {
            read_lef $kit/$folder/lef/$name.lef
        }
    }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
    read_verilog $::env(STAGE_INPUT)
    link_design $design
}

# A query in the constraints that finds nothing is an error, not a warning.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing in [info script]"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename loose_$query $query
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

file mkdir $::env(STAGE_DIR)

# every endpoint constrained, no loop and no clock missing
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set handle [open $report]
    set findings [string trim [read $handle]]
    close $handle
    if {$findings ne ""} {
        error "check_setup reports findings, see $report"
    }
}
