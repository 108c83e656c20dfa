source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach name {LAYOUT SDC PARASITICS} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "measure: $name names no file"
    }
}
if {![info exists ::env(CORNER)] || ![dict exists $corners $::env(CORNER)]} {
    error "measure: CORNER must be one of [dict keys $corners]"
}
set side [dict get {slow max fast min} $::env(CORNER)]
set check [dict get {max setup min hold} $side]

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

# Liberty of one corner
# Liberty is read as sign-off reads it, from the flow platform where it has
# the view and from the kit otherwise. The kit's newer cell views give each
# input a capacitance range, which costs the longest register paths about
# 0.3 ns of setup slack against the sign-off figures.
lassign [dict get $corners $::env(CORNER)] cell_view macro_view
set libraries [list sg13g2_stdcell_$cell_view sg13g2_stdcell]
foreach master $macro_masters {
    lappend libraries ${master}_$macro_view sg13g2_sram
}
foreach {name folder} $libraries {
    if {[file exists $platform/lib/$name.lib]} {
        read_liberty $platform/lib/$name.lib
    } else {
        read_liberty $kit/$folder/lib/$name.lib
    }
}

read_def $::env(LAYOUT)
if {[ord::get_db_block] eq "NULL"} {
    error "measure: $::env(LAYOUT) gave no design"
}

# The port budgets count from the registers' mean clock arrival, which the SDC
# measures, so the SPEF is read before it. It is read again afterwards, because
# the nets' reduced models miss whatever the SDC sets after its arrival query.
read_spef $::env(PARASITICS)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

# recovery, removal and clock gating checks, as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every net with a load annotated
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $text] != 2} {
    error "measure: cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $text \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "measure: $::env(PARASITICS) leaves [llength $bare] driven nets without parasitics, such as [lindex $bare 0]"
}

# registers and SRAMs
set register_clocks {}
set sram_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend sram_clocks $pin
    } else {
        lappend register_clocks $pin
    }
}
set asynchronous [all_registers -async_pins]
set data {}
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data $pin 1
}
foreach pin $asynchronous {
    dict unset data $pin
}
set register_data {}
set sram_inputs {}
foreach pin [dict keys $data] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend sram_inputs $pin
    } else {
        lappend register_data $pin
    }
}
if {![llength $register_clocks] || ![llength $sram_clocks]} {
    error "measure: [llength $register_clocks] registers and [llength $sram_clocks] SRAMs in $::env(LAYOUT)"
}

# clock gates
# A clock gate is not a register to the timer. It is found as a cell that
# checks an input against a clock pin and passes that clock on.
set gate_inputs {}
foreach cell [get_lib_cells */*] {
    set references {}
    set checked {}
    set passed {}
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "setup"} {
            lappend references [[$arcs from] name]
            lappend checked [[$arcs to] name]
        } elseif {[$arcs role] eq "combinational"} {
            lappend passed [[$arcs from] name]
        }
    }
    set gate 0
    foreach name $references {
        if {$name in $passed} { set gate 1 }
    }
    if {!$gate} continue
    foreach inst [get_cells -quiet -filter "ref_name == [$cell name]" *] {
        foreach port [lsort -unique $checked] {
            lappend gate_inputs [get_pins [get_full_name $inst]/$port]
        }
    }
}

# port groups
# Every port belongs to exactly one group, so that a port added later cannot
# go unreported. The SDC bounds rst_n together with the sleep inputs, but it
# is reported with the recovery and removal checks. The clock's group is not
# searched.
set port_groups {
    {rx_in inputs}   {rx_in_*}                {}
    {rx_out outputs} {}                       {rx_out_*}
    {fa ports}       {fa_*}                   {fa_*}
    {dsp inputs}     {dsp_in_* dsp_out_ready} {}
    {dsp outputs}    {}                       {dsp_in_ready dsp_out_*}
    {slp ports}      {slp_*}                  {slp_*}
    {scan ports}     {scan_* test_mode}       {scan_*}
    {reset}          {rst_n}                  {}
    {clock}          {clk}                    {}
}
foreach {direction ports option} [list inputs [all_inputs] -from outputs [all_outputs] -to] {
    foreach port $ports {
        set name [get_full_name $port]
        set found {}
        foreach {group inputs outputs} $port_groups {
            foreach pattern [set $direction] {
                if {[string match $pattern $name]} {
                    lappend found $group
                    break
                }
            }
        }
        if {[llength $found] != 1} {
            error "measure: port $name is in [llength $found] groups, not one: $found"
        }
        dict lappend members [lindex $found 0]/$option $port
    }
}

# searches of each class
proc group_searches {group} {
    set searches {}
    foreach option {-from -to} {
        if {[dict exists $::members $group/$option]} {
            lappend searches [list $option [dict get $::members $group/$option]]
        }
    }
    if {![llength $searches]} {
        error "measure: no port of $::env(LAYOUT) is in the group $group"
    }
    return $searches
}
set classes [list \
    {register to register} [list [list -from $register_clocks -to $register_data]] \
    {register to clock gate} [list [list -from $register_clocks -to $gate_inputs]] \
    {sram read} [list [list -from $sram_clocks -to $register_data]] \
    {sram write} [list [list -from $register_clocks -to $sram_inputs]] \
    {reset recovery and removal} [concat [group_searches reset] [list [list -to $asynchronous]]]]
foreach {group inputs outputs} $port_groups {
    if {$group ni {reset clock}} {
        lappend classes $group [group_searches $group]
    }
}
lappend classes {all paths} {{}}

# worst path of each class
# A path end lives only until the next search, so its figures and its report
# are taken at once.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4
set handle [open $::env(OUTPUT) w]
set report [open $::env(OUTPUT).paths w]
foreach {class searches} $classes {
    set worst {}
    foreach search $searches {
        if {"" in $search} continue
        set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$search] 0]
        if {$end eq ""} continue
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            with_output_to_variable text [list sta::report_path_end $end]
            if {![string match "*slack (*" $text]} {
                error "measure: no report of the worst path of $class"
            }
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] $text]
        }
    }
    if {![llength $worst]} {
        puts $handle [join [list $class $check none - -] \t]
        continue
    }
    lassign $worst slack start end text
    puts $handle [join [list $class $check [format %.4f $slack] $start $end] \t]
    puts $report "class $class\n\n$text"
}
close $report
puts $handle "# end [expr {[llength $classes] / 2}] classes $::env(CORNER) $check"
close $handle
