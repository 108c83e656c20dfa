set design trammel_srch
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
                   RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# floorplan
# The core holds the macros (827,959 um2) and the cells after scan, tree, hold
# and repair at 53%. The cells measured 847,550 um2 in the routed layout of
# release 1.1's RTL on the earlier outline (run r09.0), so
# A = (827,959 + 847,550) / 0.53 = 3,161,338 um2. A 2:1 die with a 10 um inset
# has a core of (2H - 20)(H - 20) = A, which gives H = 15 + sqrt(25 + A / 2)
# = 1,272.3 um, rounded up to 1,273 um.
set die_height 1273.0
set die_width 2546.0
set core_inset 10.0
set north_row {u_snap0 u_snap1 u_snap2 u_snap3}
set north_row_gap 300.0
set north_row_end u_pnstate
set south_row {u_energy0 u_energy1}
set south_row_end 1590.0
set second_tier {u_energy2 u_peaks u_offsets}
set second_tier_flipped {u_offsets}
set energy_channel 160.0
set second_tier_gap 170.0
# eastern third of the south edge, kept free of macros for revision B's pins
set south_free_x 1700.0
set macro_halo 5.0
# Abutted SRAMs break rule M1.b, because their edge Metal1 shapes stand
# 0.12 um apart across the shared boundary.
set macro_spacing 9.6
set narrow_channel 40.0

# timing corners, with the views of the cells and of the SRAMs
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Shift is timed beside the mode of the SDC at every corner, so that hold
# repair sees the scan chains and the ports that func leaves unchecked.
set other_modes {shift constraints/shift.sdc}

# routing
# Metal1 serves pin access only. The share of each layer held back from global
# routing leaves the detailed router room for pin access on Metal2 and Metal3.
set signal_layers {Metal1 Metal5}
set routing_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# pins
set pin_pitch_tracks 5
set east_pins_start 40.0
set south_pins_offset 20.0

# placement
set place_density 0.55
set utilization_band {45.0 60.0}

# clock tree
# The SRAM clock pins lead the registers' mean arrival at the slow corner by
# sram_clock_lead, which serves the read paths and the hold into the macros.
# The SRAM branch can only be slowed, by buffers at its root, so the lead
# follows the depth of the register tree (about 1.8 ns in release 1.1).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# The SRAM branch starts at the centroid of the SRAM clock pins and is built of
# large buffers only. With the spare flops the register tree came out 0.14 ns
# shallower, and the branch as built before led it by only 0.40 ns (release 1.2).
set sram_clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_delay_buffer sg13g2_buf_8
set clock_leaf_fanout 8
set clock_skew_limit 0.1
set clock_trunk_spacing 2
set sram_clock_lead 0.65
set sram_clock_tolerance 0.1
# a grade that needs a longer lead for some macros names them here (cts.tcl)
set sram_early_masters {}
set sram_early_lead 0.0
set register_tree_delays_max 12
set sram_branch_delays_max 4
set hold_margin 0.1
# setup slack that the repairs after the tree aim to keep in hand
set setup_margin 0.0
# a routed layout below this setup slack, or with any hold miss, is repaired in place
set route_repair_setup_margin 0.0
set route_repair_hold_margin 0.02

# scan
set scan_chains 8
set scan_enable_fanout 8
set asynchronous_inputs {slp_wake_req slp_corr_ack rst_n}
set scan_band_row 30.0

# A speed grade other than the 117.96 MHz one changes some of the settings
# above in a file of its own (Makefile, GRADE_SETTINGS).
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
