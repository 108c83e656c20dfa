kind = "block"
kit = "ihp-sg13g2"

# revision B: the DSP route is longer on the second stepping's floorplan
[[timing.port]]
name = ["dsp_in_*", "dsp_out_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.2]

# ECO size: cells added, removed, resized and moved together
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500
