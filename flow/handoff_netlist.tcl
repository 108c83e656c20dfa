source flow/handoff_load.tcl
read_def $::env(HANDOFF_DEF)

# The netlist for LVS at the top keeps the supply pins of every cell and macro
# and the physical cells (decaps, fillers, diodes), which the simulation
# netlist leaves out because the kit's cell models have no supply ports.
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${design}_pg.v
