set design trammel_srch
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
                   RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# floorplan
set die_width 2452.0
set die_height 1226.0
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
set south_free_x 1627.0
set macro_halo 5.0
set narrow_channel 40.0

# routing
set signal_layers {Metal1 Metal5}

# pins
set pin_pitch_tracks 5
set east_pins_start 40.0
set south_pins_offset 20.0

# placement
set place_density 0.62
set utilization_band {45.0 60.0}

# scan
set scan_chains 8
set scan_enable_fanout 8
set asynchronous_inputs {slp_wake_req slp_corr_ack rst_n}
set scan_band_row 30.0
