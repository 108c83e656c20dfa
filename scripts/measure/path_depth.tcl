# The worst path to each endpoint at the slow corner, with input pins shown so
# that wire and cell delays can be told apart (scripts/measure/path_depth.py).
source scripts/measure/load_layout.tcl

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {![info exists ::env(OUTPUT)]} {
    error "measure: OUTPUT names no file"
}

with_output_to_variable text {
    report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -fields {input_pins} -format full -digits 4
}
set handle [open $::env(OUTPUT) w]
puts $handle $text
puts $handle "# end of paths"
close $handle
