source flow/handoff_load.tcl

define_corners {*}[dict keys $handoff_corners]
dict for {corner views} $handoff_corners {
    read_corner_liberty $corner $corner
}
read_def $::env(HANDOFF_DEF)
dict for {corner views} $handoff_corners {
    read_spef -corner $corner $::env(HANDOFF_DIR)/${design}_[corner_view $corner].spef
}

set clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set source $::env(HANDOFF_SOURCE)
read_sdc $source

# The words of at_mean_arrival, with the reference pin by name. With every
# corner loaded it names the register nearest the mean arrival at all three.
proc arrival_words {clock} {
    set words {}
    foreach {option value} [at_mean_arrival $clock] {
        if {$option eq "-reference_pin"} {
            set value "\[get_pins {[get_full_name $value]}\]"
        }
        lappend words $option $value
    }
    return "\[list [join $words]\]"
}

# Project files that a constraint file sources are written in its place. Any
# other sourced file is sign-off's port budget script, which propagates the
# clocks of a routed layout and gives at_mean_arrival, so it is replaced by
# set_propagated_clock and each call by its value on this layout.
proc resolve {file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {[file pathtype $sourced] eq "relative"} {
                append text [resolve $sourced]
            } else {
                append text "set_propagated_clock \[all_clocks\]\n"
            }
            continue
        }
        while {[regexp {\[at_mean_arrival (\S+)\]} $line call clock]} {
            set line [string map [list $call [arrival_words $clock]] $line]
        }
        append text $line\n
    }
    return $text
}

set text [resolve $source]

# A block that runs only inside the layout flow, guarded by flow settings
# whose condition is false in this session (the grade's SRAM latencies before
# the clock tree is built), does nothing here and is left out of the view.
set kept ""
set depth 0
foreach line [split [string trimright $text] \n] {
    if {$depth == 0 && [regexp {^\s*if\s+\{(.*info exists ::(\w+).*)\}\s+\{\s*$} $line -> condition name]
        && ![uplevel #0 [list expr $condition]]} {
        set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        append kept "# (a block of the layout flow, guarded by ::$name, left out)\n"
        continue
    }
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    append kept $line\n
}
if {$depth != 0} {
    error "unbalanced braces in a flow block of $source"
}
set text $kept

# A default that a constraint file gives a variable is written out as a plain
# value, so that a variable of the same name in the reader's session does not
# change the budget.
set defaults {}
set resolved ""
foreach line [split [string trimright $text] \n] {
    if {[regexp {^\s*set\s+(\w+)\s+\S+\s*$} $line -> name]} {
        dict set defaults $name 1
    } elseif {[regexp {^\s*if\s+\{!\[info exists (\w+)\]\}\s+\{\s*set\s+(\w+)\s+(\S+)\s*\}\s*$} $line -> name target value]
              && $name eq $target} {
        if {[dict exists $defaults $name]} continue
        dict set defaults $name 1
        set line "set $name $value"
    }
    append resolved $line\n
}
set text $resolved
if {[regexp {info exists} $text]} {
    error "a conditional default is left in the resolved constraints of $source"
}
if {[regexp {mean_clock_arrival|at_mean_arrival|clock_arrival::} $text found]} {
    error "$found is left in the resolved constraints of $source"
}
set handle [open $::env(HANDOFF_DIR)/${design}_$mode.sdc w]
puts -nonewline $handle $text
close $handle
