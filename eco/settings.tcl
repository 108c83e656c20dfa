# revision B pin orders, for the edges that change
set revb_pin_orders {south flow/pins/revb/south.txt east flow/pins/revb/east.txt}

# Each moved port keeps its output buffer, placed in the first row above its
# new pin. Only the fill under the moved cells is taken out.
set port_buffer_row_offset 0.0
set eco_fill_prefix ECO_FILL_

# layers and spacing of the nets that the ECO routes again
set eco_signal_layers Metal2-Metal3
set eco_spacing_factor 2

# nets of cells within this distance of a touched net's cells stay free in
# the route, so that held wires do not shut in the moved buffers' pins (um)
set eco_neighbour_margin 1.0
