source flow/settings/floorplan.tcl
source flow/settings/route.tcl
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef $::env(FLOW_BUILD)/views/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the picture's own global route, with the flow's layers and adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

gui::set_heatmap Routing rebuild
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} $::env(PICTURE_PNG)
