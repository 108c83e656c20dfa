source flow/load.tcl

# die and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

# The kit's own tracks miss the cell grid, so every routing layer gets the
# cell pitch (0.48 x, 0.42 y) and the top metals their own.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# macros by master and owning instance
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set owner [lindex [split [$inst getName] ./] 0]
    if {[info exists macro($owner)]} {
        error "$owner holds more than one macro"
    }
    set macro($owner) $inst
}
foreach owner [concat $north_row $north_row_end $south_row $second_tier] {
    if {![info exists macro($owner)]} {
        error "no macro found under $owner"
    }
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Positions snap down to the site and row grid, which also holds them on the
# manufacturing grid.
proc snap_x {x} {
    upvar #0 core_lx origin site_width step
    expr {$origin + floor(($x - $origin) / $step + 1e-6) * $step}
}
proc snap_y {y} {
    upvar #0 core_ly origin row_height step
    expr {$origin + floor(($y - $origin) / $step + 1e-6) * $step}
}
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# north row at the top edge, pins south
set x $core_lx
foreach owner $north_row {
    lassign [macro_size $macro($owner)] width height
    put_macro $macro($owner) [snap_x $x] [snap_y [expr {$core_uy - $height}]] R0
    set x [expr {[snap_x $x] + $width + $macro_spacing}]
}
set x [expr {$x - $macro_spacing}]
set north_gap_lx $x
set x [snap_x [expr {$x + $north_row_gap}]]
set north_gap_ux $x
lassign [macro_size $macro($north_row_end)] width height
put_macro $macro($north_row_end) $x [snap_y [expr {$core_uy - $height}]] R0

# south row at the bottom edge, pins north, the last ending at south_row_end
set last [lindex $south_row end]
lassign [macro_size $macro($last)] width height
put_macro $macro($last) [snap_x [expr {$south_row_end - $width}]] $core_ly MX
set x $core_lx
foreach owner [lrange $south_row 0 end-1] {
    lassign [macro_size $macro($owner)] width height
    put_macro $macro($owner) [snap_x $x] $core_ly MX
    set x [expr {[snap_x $x] + $width}]
}

# second tier above the energy channel
set tier_y $core_ly
foreach owner $south_row {
    set tier_y [expr {max($tier_y, $core_ly + [lindex [macro_size $macro($owner)] 1])}]
}
set tier_y [snap_y [expr {$tier_y + $energy_channel + $row_height - 1e-3}]]
set x $core_lx
foreach owner $second_tier {
    lassign [macro_size $macro($owner)] width height
    set orientation [expr {$owner in $second_tier_flipped ? "MX" : "R0"}]
    put_macro $macro($owner) [snap_x $x] $tier_y $orientation
    set x [expr {[snap_x $x] + $width + $second_tier_gap}]
}

# macro legality
set macros [lmap owner [lsort [array names macro]] { set macro($owner) }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "[$inst getName] is rotated ([$inst getOrient])"
    }
    if {[$box xMax] > $south_free_x * $dbu && [$box yMin] < $tier_y * $dbu} {
        error "[$inst getName] lies in the free south-east region"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# halos, and channels too narrow for logic
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
        [expr {min([$box yMax] + $halo, [$core yMax])}]
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$gap <= 0 || $gap >= $narrow_channel * $dbu} continue
        set low [expr {max([$box yMin], [$other_box yMin])}]
        set high [expr {min([$box yMax], [$other_box yMax])}]
        if {$high > $low} {
            odb::dbBlockage_create $block [$box xMax] $low [$other_box xMin] $high
        }
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins from the committed orders
proc place_edge {edge layer start pitch} {
    upvar #0 die_width width die_height height
    set position $start
    foreach name [read_pin_order flow/pins/$edge.txt] {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "pin $name of $edge.txt is no port of the design"
        }
        switch $edge {
            west  { set location [list 0.5 $position]; set size {1.0 0.3} }
            east  { set location [list [expr {$width - 0.5}] $position]; set size {1.0 0.3} }
            south { set location [list $position 0.5]; set size {0.3 1.0} }
            north { set location [list $position [expr {$height - 0.5}]]; set size {0.3 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $pitch}]
    }
}
set vertical_pitch [expr {$pin_pitch_tracks * 0.42}]
set horizontal_pitch [expr {$pin_pitch_tracks * 0.48}]
proc on_track {value pitch} { expr {round($value / $pitch) * $pitch} }

set count [llength [read_pin_order flow/pins/west.txt]]
place_edge west Metal3 [on_track [expr {($die_height - ($count - 1) * $vertical_pitch) / 2}] 0.42] $vertical_pitch
place_edge east Metal3 [on_track $east_pins_start 0.42] $vertical_pitch
set count [llength [read_pin_order flow/pins/north.txt]]
set middle [expr {($north_gap_lx + $north_gap_ux) / 2}]
place_edge north Metal2 [on_track [expr {$middle - ($count - 1) * $horizontal_pitch / 2}] 0.48] $horizontal_pitch
place_edge south Metal2 [on_track [expr {$south_free_x + $south_pins_offset}] 0.48] $horizontal_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin order file"
    }
}

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
