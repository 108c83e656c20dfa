source flow/load.tcl

# Plain flops become the kit's scan flops of the same drive, under the same
# name. The scan flop has two more pins, so it is a new instance rather than a
# swapped master. SCE and SCD stay open until the chains are stitched after
# the first global placement.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        incr swapped
    } elseif {[$master isSequential] && [$master getType] eq "CORE" && ![string match sg13g2_sdf* $name]
              && ![string match sg13g2_*lgcp* $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
puts "scan swap: $swapped flops"
if {[llength $plain]} {
    error "sequential cells without a scan twin: [join [lrange $plain 0 19] {, }]"
}

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
