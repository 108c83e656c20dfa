lassign $argv file_list sdc_file out_dir threads purpose
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $threads

# slow corner, cells first for the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the process rather than the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so mapping takes plain flops
# only. Clock gates come from the RTL alone.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_sighold sg13g2_dlygate*}

# registers kept as written and never stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $handle
# a speed grade's RTL defines (RTL_DEFINES in the Makefile)
set defines {}
if {[info exists env(RTL_DEFINES)]} {
    foreach name $env(RTL_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top trammel_srch {*}$defines {*}$sources

# The unit count keeps every module apart. Its netlist is not for layout.
if {$purpose eq "units"} {
    set_keep_hierarchy -all
}
link_design

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
if {$purpose eq "units"} {
    exit 0
}
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/trammel_srch.v
