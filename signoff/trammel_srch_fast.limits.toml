kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 157.29 MHz grade, 128 times the chip rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.357
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# port budgets keep the 117.96 MHz grade's share of the period (3.8 ns and 3.4 ns of 8.477 ns)
[[timing.port]]
name = ["rx_in_data*", "rx_in_valid"]
modes = ["func"]
input_ns = [0.0, 2.85]

[[timing.port]]
name = ["rx_out_data*", "rx_out_valid"]
modes = ["func"]
output_ns = [0.0, 2.85]

[[timing.port]]
name = ["fa_data*", "fa_valid", "fa_ready"]
modes = ["func"]
input_ns = [0.0, 2.85]
output_ns = [0.0, 2.85]

[[timing.port]]
name = ["dsp_in_*", "dsp_out_*"]
modes = ["func"]
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drift correction at the south pins within 22,000 cycles of capture end
[[goal]]
figure = "bench_max_drift_cycles"
max = 22000

# outline and pins of the 117.96 MHz grade's revision A: 2:1, long side east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005

[[goal]]
figure = "die_area_um2"
min = 3209000
max = 3273000
