# spare kinds that can stand for a patch cell, with the pins that take each of its inputs
# A NOR2 is an AND-OR-invert gate with both AND inputs joined, a NAND2 an
# OR-AND-invert gate with both OR inputs joined, and an inverter any inverting
# gate with every input joined.
set spare_forms {
    sg13g2_inv_1   {inv   {A A Y Y}  nand2 {A {A B} Y Y}  nor2 {A {A B} Y Y}}
    sg13g2_buf_2   {buf   {A A X X}}
    sg13g2_nand2_1 {nand2 {A A B B Y Y}  oai21 {A {A1 A2} B B1 Y Y}}
    sg13g2_nor2_1  {nor2  {A A B B Y Y}  aoi21 {A {A1 A2} B B1 Y Y}}
    sg13g2_mux2_1  {mux2  {A0 A0 A1 A1 S S X X}}
    sg13g2_xor2_1  {xor2  {A A B B X X}}
    sg13g2_a21oi_1 {aoi21 {A1 A1 A2 A2 B1 B1 Y Y}}
    sg13g2_o21ai_1 {oai21 {A1 A1 A2 A2 B1 B1 Y Y}}
}

# names of the nets that the change adds
set patch_net_prefix eco_finger_limit_

# layers and spacing of the nets that the change routes, as in revision B's ECO
set patch_signal_layers Metal2-Metal3
set patch_spacing_factor 2

# the library's fanout limit, which sign-off holds every net to
set patch_max_fanout 8

# cells and wires this close to a used spare have their nets left free while
# the change routes, um
set patch_neighbour_margin 1.0
