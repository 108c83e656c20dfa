set clock_tree_built 1
source flow/load.tcl
source eco/settings.tcl
source eco/spare_settings.tcl
source $::env(ECO_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_dir $::env(PATCH_DIR)

proc read_rows {path} {
    set rows {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend rows [split $line \t]
    }
    close $handle
    if {![llength $rows]} { error "eco: $path has no row" }
    return $rows
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc driver_place {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} { return [centre $driver] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    error "eco: net [$net getName] has no driver"
}

proc is_tie_net {net} {
    set driver [driver_of $net]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]}
}

# free spares by kind: inputs on a tie net alone, outputs unloaded
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d\d_r\d\d)_(\w+)_\d+$} [$inst getName] -> group kind]} continue
    if {$kind eq "tie"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$kind eq "flop" && $pin in {CLK RESET_B SCD SCE Q Q_N}} continue
        if {[$iterm isInputSignal] && ![is_tie_net $net]} { set used 1 }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { dict lappend free $kind $inst }
}
puts "eco: free spares [join [lmap {kind list} $free { format "%s %d" $kind [llength $list] }] {, }]"

# the patch's ports in the database
set port_net {}
set port_place {}
set targets {}
set new_registers {}
foreach row [read_rows $patch_dir/points.tsv] {
    lassign $row port role
    set objects [lrange $row 2 end]
    switch -- $role {
        net {
            set found {}
            foreach name $objects {
                set net [$block findNet $name]
                if {$net ne "NULL"} { lappend found $net }
            }
            if {![llength $found]} { error "eco: no net of $port ([join $objects { }]) in the database" }
            dict set port_net $port $found
        }
        pin_D {
            set inst [$block findInst [lindex $objects 0]]
            if {$inst eq "NULL" || [$inst findITerm D] eq "NULL"} { error "eco: no flop [lindex $objects 0]" }
            dict set targets $port [$inst findITerm D]
            dict set port_place $port [centre $inst]
        }
        new_register_d - new_register_q {
            if {[dict exists $new_registers [lindex $objects 0] $role]} {
                error "eco: $role of [lindex $objects 0] is given twice"
            }
            dict set new_registers [lindex $objects 0] $role $port
        }
        default { error "eco: unknown role $role of $port" }
    }
}

# patch cells and the nets between them
set cells {}
foreach row [read_rows $patch_dir/cells.tsv] {
    set pins {}
    foreach item [lrange $row 2 end] {
        lassign [split $item =] pin net
        dict set pins $pin $net
    }
    dict set cells [lindex $row 0] [list [lindex $row 1] $pins]
}
dict for {register roles} $new_registers {
    dict set cells $register [list flop [list D [dict get $roles new_register_d] Q [dict get $roles new_register_q]]]
}

# A place for each cell, first as the mean of its neighbours' places and then
# on the nearest free spare, flops and the rarer kinds first.
proc net_places {net_name} {
    global port_net port_place cells chosen place
    set places {}
    if {[dict exists $port_net $net_name]} {
        lappend places [driver_place [lindex [dict get $port_net $net_name] 0]]
    }
    if {[dict exists $port_place $net_name]} { lappend places [dict get $port_place $net_name] }
    dict for {cell entry} $cells {
        if {$net_name in [dict values [lindex $entry 1]] && [dict exists $place $cell]} {
            lappend places [dict get $place $cell]
        }
    }
    return $places
}

proc settle {} {
    global cells chosen place
    for {set round 0} {$round < 30} {incr round} {
        dict for {cell entry} $cells {
            if {[dict exists $chosen $cell]} continue
            set xs {}
            set ys {}
            foreach net_name [dict values [lindex $entry 1]] {
                foreach point [net_places $net_name] {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
            if {[llength $xs]} {
                dict set place $cell [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}

set chosen {}
set place {}
settle
set order {}
dict for {cell entry} $cells {
    set master [lindex $entry 0]
    set forms [expr {$master eq "flop" ? 0 : [dict size [dict get $spare_forms $master]]}]
    lappend order [list $forms $cell]
}
foreach item [lsort -index 0 -integer [lsort -index 1 $order]] {
    set cell [lindex $item 1]
    lassign [dict get $cells $cell] master pins
    set forms [expr {$master eq "flop" ? {flop {D D Q Q}} : [dict get $spare_forms $master]}]
    lassign [dict get $place $cell] x y
    set best {}
    foreach {kind pin_map} $forms {
        if {![dict exists $free $kind]} continue
        foreach spare [dict get $free $kind] {
            lassign [centre $spare] sx sy
            set distance [expr {hypot($sx - $x, $sy - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $spare $kind $pin_map]
            }
        }
    }
    if {![llength $best]} { error "eco: no free spare for $cell ($master)" }
    lassign $best distance spare kind pin_map
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
    dict set chosen $cell [list $spare $pin_map [expr {$distance / $dbu}]]
    dict set place $cell [centre $spare]
    settle
}

# The greedy choice is then improved where a move to another free spare, or a
# swap of two cells, shortens the patch's wires (half perimeter of each net).
proc net_length {net_name} {
    set points [net_places $net_name]
    if {[llength $points] < 2} { return 0 }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc cost {names} {
    global cells
    set nets {}
    foreach cell $names {
        foreach net_name [dict values [lindex [dict get $cells $cell] 1]] { dict set nets $net_name 1 }
    }
    set total 0
    foreach net_name [dict keys $nets] { set total [expr {$total + [net_length $net_name]}] }
    return $total
}
proc forms_of {cell} {
    global cells spare_forms
    set master [lindex [dict get $cells $cell] 0]
    expr {$master eq "flop" ? {flop {D D Q Q}} : [dict get $spare_forms $master]}
}
proc kind_of {spare} {
    regexp {^spare_c\d\d_r\d\d_(\w+)_\d+$} [$spare getName] -> kind
    return $kind
}
set reach [expr {250.0 * $dbu}]
set before [cost [dict keys $chosen]]
for {set pass 0} {$pass < 3} {incr pass} {
    set gained 0
    foreach cell [lsort [dict keys $chosen]] {
        lassign [dict get $chosen $cell] spare
        lassign [centre $spare] x y
        set start [cost [list $cell]]
        set best {}
        foreach {kind pin_map} [forms_of $cell] {
            if {![dict exists $free $kind]} continue
            foreach other [dict get $free $kind] {
                lassign [centre $other] ox oy
                if {abs($ox - $x) + abs($oy - $y) > $reach} continue
                dict set place $cell [list $ox $oy]
                set trial [cost [list $cell]]
                if {$trial < $start - 1 && (![llength $best] || $trial < [lindex $best 0])} {
                    set best [list $trial $other $kind $pin_map]
                }
            }
        }
        dict set place $cell [list $x $y]
        if {[llength $best]} {
            lassign $best trial other kind pin_map
            set old_kind [kind_of $spare]
            dict lappend free $old_kind $spare
            dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $other]
            dict set chosen $cell [list $other $pin_map 0.0]
            dict set place $cell [centre $other]
            incr gained
        }
    }
    set cell_list [lsort [dict keys $chosen]]
    foreach first $cell_list {
        foreach second $cell_list {
            if {$first >= $second} continue
            lassign [dict get $chosen $first] spare_a
            lassign [dict get $chosen $second] spare_b
            set kind_a [kind_of $spare_a]
            set kind_b [kind_of $spare_b]
            set map_a {}
            set map_b {}
            foreach {kind pin_map} [forms_of $first] { if {$kind eq $kind_b} { set map_a $pin_map } }
            foreach {kind pin_map} [forms_of $second] { if {$kind eq $kind_a} { set map_b $pin_map } }
            if {![llength $map_a] || ![llength $map_b]} continue
            set start [cost [list $first $second]]
            dict set place $first [centre $spare_b]
            dict set place $second [centre $spare_a]
            if {[cost [list $first $second]] < $start - 1} {
                dict set chosen $first [list $spare_b $map_a 0.0]
                dict set chosen $second [list $spare_a $map_b 0.0]
                incr gained
            } else {
                dict set place $first [centre $spare_a]
                dict set place $second [centre $spare_b]
            }
        }
    }
    if {!$gained} break
}
puts [format "eco: patch wire estimate %.0f um after the greedy choice, %.0f um after moves and swaps" \
    [expr {$before / $dbu}] [expr {[cost [dict keys $chosen]] / $dbu}]]

# each cell's distance from the mean of the other ends of its nets
dict for {cell entry} $chosen {
    set xs {}
    set ys {}
    set saved [dict get $place $cell]
    dict unset place $cell
    foreach net_name [dict values [lindex [dict get $cells $cell] 1]] {
        foreach point [net_places $net_name] {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    dict set place $cell $saved
    set distance 0.0
    if {[llength $xs]} {
        lassign $saved x y
        set distance [expr {hypot($x - [tcl::mathop::+ {*}$xs] / [llength $xs], $y - [tcl::mathop::+ {*}$ys] / [llength $ys]) / $dbu}]
    }
    dict set chosen $cell [lreplace $entry 2 2 $distance]
}

# connections, followed by the incremental global route
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc patch_net {name} {
    global block port_net patch_net_prefix
    if {[dict exists $port_net $name]} { return [lindex [dict get $port_net $name] 0] }
    set net [$block findNet $patch_net_prefix$name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $patch_net_prefix$name] }
    return $net
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# new register outputs are the spare flops' own Q nets, which also feed their chain
dict for {register roles} $new_registers {
    set spare [lindex [dict get $chosen $register] 0]
    set q [[$spare findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block $patch_net_prefix[dict get $roles new_register_q]]
        [$spare findITerm Q] connect $q
    }
    dict set port_net [dict get $roles new_register_q] [list $q]
}

# A routed net that would drive more than the fanout limit hands its new loads
# to a spare buffer placed among them.
set report {}
set tie_nets {}
set buffers {}
dict for {port nets} $port_net {
    set net [lindex $nets 0]
    set loads 0
    set xs {}
    set ys {}
    dict for {cell entry} $chosen {
        lassign $entry spare pin_map
        lassign [dict get $cells $cell] master pins
        dict for {pin net_name} $pins {
            if {$net_name ne $port || ($master eq "flop" && $pin eq "Q")} continue
            incr loads [llength [dict get $pin_map $pin]]
            lassign [centre $spare] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {!$loads} continue
    set existing 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr existing }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr existing }
    }
    if {$existing + $loads <= $patch_max_fanout} continue
    if {$existing + 1 > $patch_max_fanout} {
        error "eco: [$net getName] drives $existing loads and can take none of the patch's $loads"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best {}
    foreach spare [dict get $free buf] {
        lassign [centre $spare] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $spare] }
    }
    if {![llength $best]} { error "eco: no free spare buffer for [$net getName]" }
    set buffer [lindex $best 1]
    dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $buffer]
    set output [odb::dbNet_create $block ${patch_net_prefix}${port}_buffered]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    set old [$input getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend tie_nets $old
    }
    touch $old
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $output
    touch $net
    touch $output
    dict set port_net $port [list $output]
    lappend buffers [list $buffer $net $loads]
    lappend report [format "%-14s %-16s %-26s %7.1f um  A=%s X=%s (%d loads, %d on the net)" buffer sg13g2_buf_2 \
        [$buffer getName] [expr {[lindex $best 0] / $dbu}] [$net getName] [$output getName] $loads $existing]
}

dict for {cell entry} $chosen {
    lassign $entry spare pin_map distance
    lassign [dict get $cells $cell] master pins
    dict for {pin net_name} $pins {
        if {$master eq "flop" && $pin eq "Q"} continue
        set net [patch_net $net_name]
        $spare setDoNotTouch 0
        foreach spare_pin [dict get $pin_map $pin] {
            set iterm [$spare findITerm $spare_pin]
            set old [$iterm getNet]
            if {$old ne "NULL" && [$old isDoNotTouch] && [is_tie_net $old]} {
                $old setDoNotTouch 0
                lappend tie_nets $old
            }
            touch $old
            $iterm disconnect
            $iterm connect $net
        }
        touch $net
    }
    lappend report [format "%-14s %-16s %-26s %7.1f um  %s" $cell $master [$spare getName] $distance \
        [join [lmap {pin net_name} $pins { format "%s=%s" $pin $net_name }] " "]]
}

# the changed flops take their D from the patch
dict for {port iterm} $targets {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $port]
    touch [patch_net $port]
}

# every net that the patch adds has one driver
foreach net [$block getNets] {
    if {![string match $patch_net_prefix* [$net getName]]} continue
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1} { error "eco: [$net getName] has $drivers drivers" }
}

# no clock net or held net may change, but for the spares' own tie nets
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        error "eco: the change would reroute $name, which is held"
    }
    if {[$net isDoNotTouch]} {
        error "eco: the change would reroute $name, which is held"
    }
}

# incremental routes of the touched nets alone, kept off the clock trunks
create_ndr -name patch_spaced -spacing *$patch_spacing_factor
foreach name [dict keys $touched] {
    assign_ndr -ndr patch_spaced -net $name
}
keep_nets_on_layers [dict keys $touched] $patch_signal_layers
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}

# what each used spare serves: the register it holds, or the points its output reaches
set point_name {}
foreach row [read_rows $patch_dir/points.tsv] {
    lassign $row port role object
    if {$role eq "pin_D"} { dict set point_name $port "D of [regsub {\$.*} $object {}]" }
    if {$role eq "new_register_d"} { dict set point_name $port "D of [regsub {\$.*} $object {}]" }
}
proc reached {net_name} {
    global cells point_name
    set found {}
    set stack [list $net_name]
    set seen {}
    while {[llength $stack]} {
        set stack [lassign $stack net_name]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        if {[dict exists $point_name $net_name]} { lappend found [dict get $point_name $net_name] }
        dict for {cell entry} $cells {
            lassign $entry master pins
            if {$master eq "flop"} continue
            set output [lindex [dict values $pins] end]
            if {$net_name in [lrange [dict values $pins] 0 end-1]} { lappend stack $output }
        }
    }
    return [lsort -unique $found]
}
set handle [open $::env(STAGE_DIR)/spares_used.tsv w]
puts $handle "# written by eco/spare_edit.tcl: instance, function"
foreach item [lsort -index 0 [lmap {cell entry} $chosen { list [[lindex $entry 0] getName] $cell }]] {
    lassign $item spare cell
    lassign [dict get $cells $cell] master pins
    if {$master eq "flop"} {
        set function "register [regsub {\$.*} $cell {}]"
    } else {
        set function "[regsub {sg13g2_(\w+)_\d+} $master {\1}] to [join [reached [lindex [dict values $pins] end]] {, }]"
    }
    puts $handle "$spare\t$function"
}
foreach item $buffers {
    lassign $item buffer net loads
    puts $handle "[$buffer getName]\tbuf of [$net getName] for $loads patch loads"
}
close $handle
set handle [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $::env(STAGE_DIR)/eco.rpt w]
puts $handle "patch cells [dict size $chosen]"
puts $handle "nets routed again [dict size $touched]"
puts $handle [join $report \n]
close $handle
puts "eco: [dict size $chosen] spares used, [dict size $touched] nets routed again"

estimate_parasitics -global_routing
check_constraints $::env(STAGE_DIR)/check_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_checks -path_delay max -through [get_nets $patch_net_prefix*] -group_path_count 10 -format full_clock_expanded \
    > $::env(STAGE_DIR)/patch_setup.rpt
report_checks -path_delay min -through [get_nets $patch_net_prefix*] -group_path_count 10 -format full_clock_expanded \
    > $::env(STAGE_DIR)/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
