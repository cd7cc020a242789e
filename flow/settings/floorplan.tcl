# outline
set utilization 0.45
set placed_utilization_limit 0.60
set aspect_ratio 1.2
set aspect_ratio_range {1.0 1.2}
set site unithd
set side_channel 25.3
set edge_margin 10.88

# macros
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set west_column {u_preamble u_sum_bank0 u_sum_bank1 u_prof_bank0 u_prof_bank1}
set east_column {u_sum_bank2 u_sum_bank3 u_prof_bank2 u_prof_bank3}
set west_face_channel 92.0
set east_face_channel 92.0
set mouth_depth 150.0
set macro_grid 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.6
set column_spare_rows 12
set west_channel_band 0.0
set east_channel_band 0.0
set centre_macros {}
set centre_orientation R0
set centre_face_channel 92.0
set centre_west_channel 25.3
set centre_east_channel 25.3

# keep-out
set keepout_share 0.06
set keepout_layers {met1 met2 met3 met4 met5}

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set row_gap 1.0

# pins
set west_pins {dm_*}
set west_pin_channel {u_preamble u_sum_bank0}
set pin_margin 10.0
set pin_layer_horizontal met3
set pin_layer_vertical met2

# routing
set signal_layers met1-met4
