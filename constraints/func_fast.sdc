# The 157.29 MHz grade (128 times the chip rate) of revision A: its period and
# the port budgets at the 117.96 MHz grade's share of the period (3.8 ns and
# 3.4 ns of 8.477 ns), as the grade's locked limits give them.
set clock_period 6.357
set port_budget 2.85
set dsp_input_delay 2.55
set dsp_output_delay 2.55
source constraints/func.sdc

# Before the clock tree is built, the layout flow models its SRAM branches as
# latency of the macros' clock pins: the 512-word macros lead the registers by
# sram_early_lead and the others by sram_clock_lead (flow/grade_fast.tcl,
# Specification, The 157.29 MHz grade). Once the tree is built, and in
# sign-off, which reads none of the flow's settings, these lines do nothing.
if {[info exists ::sram_early_masters] && [llength $::sram_early_masters]} {
    foreach sram_cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        set sram_clock [get_pins [get_full_name $sram_cell]/A_CLK]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            unset_clock_latency $sram_clock
        } elseif {[get_property $sram_cell ref_name] in $::sram_early_masters} {
            set_clock_latency [expr {-$::sram_early_lead}] $sram_clock
        } else {
            set_clock_latency [expr {-$::sram_clock_lead}] $sram_clock
        }
    }
    unset -nocomplain sram_cell sram_clock
}
