source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# plan
set plan_cells {}
set handle [open flow/spare_plan.txt]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        lattice { lassign [lrange $words 1 2] columns lattice_rows }
        macro_clearance { set clearance [expr {round([lindex $words 1] * $dbu)}] }
        merge_distance { set merge_distance [expr {[lindex $words 1] * $dbu}] }
        groups { set planned_groups [lindex $words 1] }
        cell { lappend plan_cells [lrange $words 1 4] }
        default { error "flow/spare_plan.txt: unknown entry '$line'" }
    }
}
close $handle
foreach name {columns lattice_rows clearance merge_distance planned_groups} {
    if {![info exists $name]} { error "flow/spare_plan.txt has no $name" }
}

# row levels of the core, each with its free spans
set site_width 0
set row_height 0
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set grid_x [[lindex [$block getRows] 0] getBBox]
set grid_x [$grid_x xMin]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# width of each row of a group
set group_width {0 0}
foreach entry $plan_cells {
    lassign $entry kind master count group_row
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    lset group_width $group_row [expr {[lindex $group_width $group_row] + $count * [$cell getWidth]}]
}
set width [tcl::mathfunc::max {*}$group_width]
set height [expr {2 * $row_height}]

# free spans of x on two stacked row levels at y, less the blocked boxes
proc free_spans {y} {
    global levels row_height height blocked width
    set upper [expr {$y + $row_height}]
    if {![dict exists $levels $y] || ![dict exists $levels $upper]} { return {} }
    set spans {}
    foreach low [dict get $levels $y] {
        foreach high [dict get $levels $upper] {
            set x0 [expr {max([lindex $low 0], [lindex $high 0])}]
            set x1 [expr {min([lindex $low 1], [lindex $high 1])}]
            if {$x1 > $x0} { lappend spans [list $x0 $x1] }
        }
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y || $by0 >= $y + $height} continue
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend cut $span
                continue
            }
            if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
            if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
        }
        set spans $cut
    }
    return [lmap span $spans { expr {[lindex $span 1] - [lindex $span 0] >= $width ? $span : [continue]} }]
}

# nearest free place of a group's centre to a point, on the site grid
proc nearest_place {target_x target_y} {
    global levels site_width row_height width height grid_x
    set best {}
    foreach y [lsort -integer [dict keys $levels]] {
        set dy [expr {$y + $row_height - $target_y}]
        if {[llength $best] && abs($dy) >= [lindex $best 0]} continue
        foreach span [free_spans $y] {
            lassign $span x0 x1
            set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$grid_x + (($x - $grid_x + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > $x1} { incr x -$site_width }
            if {$x < $x0} continue
            set distance [expr {hypot($x + $width / 2 - $target_x, $dy)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

# lattice points, in lattice order, those on free ground first
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lattice_rows}]
set points {}
for {set row 0} {$row < $lattice_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list $column $row [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}] \
            [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]]
    }
}

set placed {}
set dropped {}
set report {}
proc mark_placed {x y} {
    global blocked width height dbu
    set pad [expr {5 * $dbu}]
    lappend blocked [list [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $width + $pad}] [expr {$y + $height + $pad}]]
}
foreach pass {free moved} {
    foreach point $points {
        lassign $point column row target_x target_y
        set name [format "spare_c%02d_r%02d" $column $row]
        if {$name in [lmap group $placed { lindex $group 0 }]} continue
        set place [nearest_place $target_x $target_y]
        if {![llength $place]} { error "no free place for lattice point $column,$row" }
        lassign $place distance x y
        set moved [expr {$distance > 10 * $dbu}]
        if {($pass eq "free") == $moved} continue
        set centre_x [expr {$x + $width / 2}]
        set centre_y [expr {$y + $row_height}]
        if {$moved} {
            set near [tcl::mathfunc::min Inf {*}[lmap group $placed {
                expr {hypot([lindex $group 3] - $centre_x, [lindex $group 4] - $centre_y)}
            }]]
            if {$near < $merge_distance} {
                lappend dropped $name
                continue
            }
        }
        lappend placed [list $name $x $y $centre_x $centre_y $distance]
        mark_placed $x $y
    }
}
if {[llength $placed] != $planned_groups} {
    error "the lattice gives [llength $placed] spare groups, the plan $planned_groups"
}

# the block's reset: the net on most reset pins that no tie cell drives
set reset_loads {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr reset_loads [[$pin getNet] getName]
}
set reset_net NULL
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] {
    set net [$block findNet $name]
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} {
        set reset_net $net
        break
    }
}
if {$reset_net eq "NULL"} { error "no reset net drives a reset pin" }
set clock_net [[$block findBTerm clk] getNet]

# groups: cells side by side in two rows, inputs on tie cells of at most eight
# loads, the flop on the free clock and the reset, scan left to the stitching
set fanout 8
set cells 0
foreach group $placed {
    lassign $group name x y
    set cursor [list $x $x]
    set members {}
    foreach entry $plan_cells {
        lassign $entry kind master count group_row
        set cell [$db findMaster $master]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $cell ${name}_${kind}_$index]
            set row_y [expr {$y + $group_row * $row_height}]
            set orient [lindex [dict get $levels $row_y] 0 2]
            foreach span [dict get $levels $row_y] {
                if {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $width} { set orient [lindex $span 2] }
            }
            $inst setOrient $orient
            $inst setLocation [lindex $cursor $group_row] $row_y
            $inst setPlacementStatus FIRM
            lset cursor $group_row [expr {[lindex $cursor $group_row] + [$cell getWidth]}]
            lappend members $kind $inst
            incr cells
        }
    }
    set ties [lmap {kind inst} $members { expr {$kind eq "tie" ? $inst : [continue]} }]
    set loads 0
    foreach {kind inst} $members {
        if {$kind eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "flop"} {
                switch -- $pin {
                    CLK { $iterm connect $clock_net; continue }
                    RESET_B { $iterm connect $reset_net; continue }
                    SCD - SCE { continue }
                }
            }
            set tie_index [expr {$loads / $fanout}]
            if {$tie_index >= [llength $ties]} { error "$name needs more than [llength $ties] tie cells" }
            set tie [lindex $ties $tie_index]
            set tie_net [[$tie findITerm L_LO] getNet]
            if {$tie_net eq "NULL"} {
                set tie_net [odb::dbNet_create $block ${name}_lo_$tie_index]
                [$tie findITerm L_LO] connect $tie_net
            }
            $iterm connect $tie_net
            incr loads
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    foreach tie $ties {
        set tie_net [[$tie findITerm L_LO] getNet]
        if {$tie_net eq "NULL"} { error "[$tie getName] has no load" }
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
    }
}

set handle [open $::env(STAGE_DIR)/spares.rpt w]
puts $handle [format "%d groups of %d cells, %d cells; reset %s, clock %s" [llength $placed] \
    [expr {$cells / [llength $placed]}] $cells [$reset_net getName] [$clock_net getName]]
puts $handle "dropped lattice points: [join $dropped { }]"
foreach group $placed {
    lassign $group name x y centre_x centre_y distance
    puts $handle [format "%-16s %9.2f %9.2f  moved %7.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$distance / $dbu}]]
}
close $handle
puts "spares: [llength $placed] groups, $cells cells, [llength $dropped] lattice points dropped"

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
