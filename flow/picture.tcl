set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
source flow/settings.tcl

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/$master.lef]} {
        read_lef $platform/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_def $::env(DEF)
file mkdir $::env(STAGE_DIR)
gui::set_display_controls "Misc/Pin Markers" visible true
save_image -width 1600 $::env(STAGE_DIR)/layout.png

# The heat map is the router's demand against the same held-back capacity,
# from a global route of this session.
set_routing_layers -signal [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
save_image -width 1600 -display_option {"Heat Maps/Routing Congestion" true} $::env(STAGE_DIR)/congestion.png
