source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# hand-off corners: cell view, SRAM view and the scale of extracted capacitance
set handoff_corners {
    slow {slow_1p08V_125C slow_1p08V_125C 1.12}
    typ  {typ_1p20V_25C   typ_1p20V_25C   1.00}
    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

proc corner_view {corner} {
    lindex [dict get $::handoff_corners $corner] 0
}

proc read_corner_liberty {corner {scene ""}} {
    lassign [dict get $::handoff_corners $corner] cell_view macro_view
    set files [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
    foreach master $::macro_masters {
        lappend files $::kit/sg13g2_sram/lib/${master}_$macro_view.lib
    }
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

# The layout was made from the flow platform's LEF of a view where it has one
# and from the kit's otherwise, so the hand-off reads the same views.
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
