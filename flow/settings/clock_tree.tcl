# corners that repair sees together
set timing_corners {ss_100C_1v60 ff_n40C_1v95}

# tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.15
set clock_sink_slew 0.25
set clock_leaf_slew 0.18
set clock_balance_edge both
set clock_cluster_size 20

# trunk of clk: repeaters from the port to the centre of the sinks, then an H-tree whose regions are halved in
# this order, eight taps; the unit clock gates hang on the root
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_repeat 1500.0
set clock_trunk_repeat_first 20.0
set clock_trunk_splits {y x y}
set clock_gate_level 0
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}

# repair
set setup_margin 0.1
set hold_margin 0.15

# balance between the trees
set balanced_clock clk
set waiting_clock s_axi_aclk
set clock_delay_cell sky130_fd_sc_hd__clkbuf_2
