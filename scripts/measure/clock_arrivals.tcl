source scripts/measure/load_layout.tcl

set block [ord::get_db_block]
set clock_gates $::env(CLOCK_GATES)
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *lgcp* [[$inst getMaster] getName]] && [regsub {\.u_cell$} $name {}] ni $clock_gates} {
        error "measure: clock gate [$inst getName] is on no branch list"
    }
}

# rising clk edge at a pin, early and late
proc clock_arrival {pin} {
    # The command is passed as a list, because a braced body is evaluated
    # outside this proc and reports nothing.
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
        && ![regexp {\(clk \^\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "measure: no rising clk edge reaches [get_full_name $pin]"
    }
    list $early $late
}

# registers behind each gate, through the buffers and inverters of its branch;
# a gate behind another one starts a branch of its own
set branch_of {}
foreach gate $clock_gates {
    # names of generate blocks keep their escaped brackets in odb
    set escaped [string map {[ \\[ ] \\]} $gate]
    set inst [$block findInst $escaped.u_cell]
    if {$inst eq "NULL"} {
        error "measure: no clock gate $gate.u_cell in $::env(LAYOUT)"
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[string match *lgcp* [[$sink getMaster] getName]]} continue
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$sink getMaster] getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } else {
                dict set branch_of [$sink getName] $gate
            }
        }
    }
}

set handle [open $::env(OUTPUT) w]
puts $handle "# kind\tpin\tbranch\tearly\tlate"

# register clock pins
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    # odb keeps the escapes of bus brackets in names and STA drops them
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    if {[[$db_inst getMaster] isBlock] || [string match *lgcp* [[$db_inst getMaster] getName]]} continue
    set branch [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "free"}]
    puts $handle [join [list register [get_full_name $pin] $branch {*}[clock_arrival $pin]] \t]
    incr registers
}

# SRAM clock pins and the gates themselves
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/A_CLK]
    puts $handle [join [list sram [get_full_name $pin] - {*}[clock_arrival $pin]] \t]
    incr srams
}
foreach gate $clock_gates {
    set pin [get_pins [string map {[ \\[ ] \\]} $gate].u_cell/CLK]
    puts $handle [join [list gate [get_full_name $pin] $gate {*}[clock_arrival $pin]] \t]
}
puts $handle "# end $registers registers $srams srams"
close $handle
