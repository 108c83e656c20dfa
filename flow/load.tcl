source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# options that the tool adds to OpenROAD's commands
array set tool_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}
proc options_of {command} {
    if {[info exists ::tool_options($command)]} {
        return $::tool_options($command)
    }
    return {}
}

# port names of a pin order file, buses written out bit by bit
proc read_pin_order {file} {
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $line
        }
    }
    close $handle
    return $names
}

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

define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
    lassign $views cell_view macro_view
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_view.lib
    }
}

if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
    read_verilog $::env(STAGE_INPUT)
    link_design $design
}

# A query in the constraints that finds nothing is an error, not a warning.
proc read_constraints {} {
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
    catch {
        read_sdc -mode [file rootname [file tail $::env(SDC)]] $::env(SDC)
        dict for {mode file} $::other_modes {
            read_sdc -mode $mode $file
        }
    } message options
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query {}
        rename loose_$query $query
    }
    return -options $options $message
}
read_constraints

# scenes of the other modes, at every corner
dict for {mode file} $other_modes {
    dict for {corner views} $corners {
        lassign $views cell_view macro_view
        set libraries [list sg13g2_stdcell_$cell_view]
        foreach master $macro_masters {
            lappend libraries ${master}_$macro_view
        }
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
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

# worst and total negative slack of setup and hold in each scene
proc report_corners {file} {
    set handle [open $file w]
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $handle [format "%-10s %-6s worst %7.3f  tns %9.3f" [$scene name] $check $worst $total]
        }
    }
    close $handle
}

# the setup margin of the repairs after the tree, where a grade asks for one
proc setup_margin_option {} {
    if {$::setup_margin > 0} {
        return [list -setup_margin $::setup_margin]
    }
    return {}
}

# lead of the SRAM clock pins over the registers' mean arrival, by corner
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk edge reaches [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc report_sram_lead {file} {
    set leads {}
    set handle [open $file w]
    foreach corner [dict keys $::corners] {
        set mean [mean_clock_arrival clk $corner]
        set values {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend values [expr {$mean - [clock_arrival [get_pins [$inst getName]/A_CLK] $corner]}]
            }
        }
        set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $handle [format "%-5s registers %.3f  SRAM lead %.3f (%.3f to %.3f)" $corner $mean $average \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        dict set leads $corner $average
    }
    close $handle
    return $leads
}
