source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The cell that drives a net, passing through buffers and inverters.
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            return [$master getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# scan flops, and the first stages of the synchronizers, which must not end a
# chain because the scan output would then read a flop that may be metastable
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source in $asynchronous_inputs || [string match sg13g2_tie* $source]} {
        lappend first_stages $inst
    }
}
set count [llength $flops]
puts "scan stitch: $count flops, [llength $first_stages] synchronizer first stages"
if {$count < $scan_chains} {
    error "only $count scan flops"
}

# Bands of equal count from south to north, one a chain. Each band is cut
# into rows of scan_band_row that the chain runs through as a snake.
set placed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
}
set placed [lsort -integer -index 2 $placed]
set row_height [expr {round($scan_band_row * $dbu)}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $placed $first $last]
    set band_low [lindex $band 0 2]
    set rows {}
    foreach entry $band {
        dict lappend rows [expr {([lindex $entry 2] - $band_low) / $row_height}] $entry
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend order [lindex $entry 0] }
        set eastward [expr {!$eastward}]
    }
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [lindex $order $end] in $first_stages} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    }
    lappend chains $order
}

# chain wiring, scan_in[i] to scan_out[i]
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous [$scan_in getNet]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # the RTL ties scan_out low, through a buffer or a tie cell
    set old [$scan_out getNet]
    $scan_out disconnect
    set loads {}
    foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        } elseif {![regexp {^sg13g2_(buf_|tie)} [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
        }
    }
    if {![llength $loads] && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    } elseif {[$old getName] eq [$scan_out getName]} {
        $old rename "scan_tie_$chain"
    }
    $scan_out connect $previous
}

# scan_en tree, built by location in chain order, at most scan_enable_fanout
# loads a buffer
set buffer [$db findMaster sg13g2_buf_4]
set sinks {}
foreach order $chains {
    foreach inst $order { lappend sinks [$inst findITerm SCE] }
}
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
    set next {}
    for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_fanout} {
        set group [lrange $sinks $first [expr {$first + $scan_enable_fanout - 1}]]
        set index [llength $next]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        set inst [odb::dbInst_create $block $buffer "scan_en_buffer_${level}_$index"]
        set x 0
        set y 0
        foreach sink $group {
            $sink connect $net
            lassign [pin_location $sink] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        [$inst findITerm X] connect $net
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend next [$inst findITerm A]
    }
    set sinks $next
    incr level
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach sink $sinks {
    $sink connect $scan_en
}
puts "scan stitch: [llength $chains] chains of [lmap order $chains {llength $order}] flops, scan_en tree of $level levels"

# ties left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set loaded 1
        }
    }
    if {!$loaded} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# legal places for the new buffers and the rest
detailed_placement
check_placement
check_constraints $::env(STAGE_DIR)/check_setup.rpt

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
write_verilog $::env(STAGE_DIR)/$design.v
