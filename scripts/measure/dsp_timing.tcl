source scripts/measure/load_layout.tcl

set inputs [get_ports -quiet {dsp_in_data[*] dsp_in_valid dsp_out_ready}]
set outputs [get_ports -quiet {dsp_in_ready dsp_out_data[*] dsp_out_valid}]
if {![llength $inputs] || ![llength $outputs]} {
    error "measure: the DSP ports are missing from $::env(LAYOUT)"
}

# worst path of each side and check
set handle [open $::env(OUTPUT) w]
set report [open $::env(OUTPUT).paths w]
foreach {side ports} [list from $inputs to $outputs] {
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text [list report_checks -$side $ports -path_delay $delay -format full_clock_expanded -digits 4]
        puts $report $text
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
            || ![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
            error "measure: no $check path $side the DSP ports"
        }
        puts $handle [join [list $side $check $slack $start $end] \t]
    }
}
close $report
puts $handle "# end [llength $inputs] inputs [llength $outputs] outputs"
close $handle
