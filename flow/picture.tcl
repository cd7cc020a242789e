set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply grid
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Instances/Physical/Welltap} false} $::env(PICTURE_PNG)
