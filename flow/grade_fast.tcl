# Settings of the 157.29 MHz grade (Specification, The 157.29 MHz grade),
# sourced by flow/settings.tcl after the 117.96 MHz grade's.

# The 512-word macros read in 6.4 to 6.6 ns at the slow corner, longer than
# the period with the late derate. They get a branch of their own that leads
# the registers by sram_early_lead; the others keep sram_clock_lead.
set sram_early_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set sram_early_lead 1.30
set sram_branch_delays_max 12

# The routed timing of the register paths at this clock moved by up to 0.25 ns
# against the global route's estimate (runs r14.3 and r14.4), so the repairs
# after the tree keep that much in hand, and the routed layout is repaired in
# place below 0.05 ns.
set setup_margin 0.25
set route_repair_setup_margin 0.05
