source flow/load.tcl

# synthesis buffers go, and repair builds them again from the placement
remove_buffers

global_placement -density $place_density

# Each SRAM output is registered in a flop placed at its pin, just outside the
# halo on the pin edge, so the read path keeps its wire short.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$macro getOrient] eq "MX"} {
            set y [expr {[$box yMax] + $halo}]
        } else {
            set y [expr {[$box yMin] - $halo - [[[lindex [$block getRows] 0] getSite] getHeight]}]
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $macro || ![[$flop getMaster] isSequential]} continue
            $flop setLocation $x $y
            incr moved
        }
    }
}
puts "global place: $moved read flops moved to their SRAM pins"

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
