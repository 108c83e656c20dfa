# usage: gatesyn tools/synth_patch.tcl MODULE.sv TOP OUT.v any|spares [SPARE_PLAN]
lassign $argv source top out_file cells plan
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 1

set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $liberty

# Onto spares, only the logic kinds of the spare plan are mapped to.
if {$cells eq "spares"} {
    set kinds {}
    set handle [open $plan]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "cell" && [lindex $words 1] ni {flop tie}} {
            lappend kinds [lindex $words 2]
        }
    }
    close $handle
    if {![llength $kinds]} { error "no spare logic kind in $plan" }
    set handle [open $liberty]
    set barred [lmap {all name} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
        expr {$name in $kinds ? [continue] : $name}
    }]
    close $handle
    set_dont_use $barred
} else {
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dlygate* sg13g2_dl*}
}

read_rtl -top $top $source
link_design

# The patch drives long wires between spare groups, so it is built for depth:
# a 2 ns period leaves its logic 1.2 ns, with a fifth at each end for the ports.
synthesize -goal speed -period 2.0
report_cell_usage
write_netlist $out_file
