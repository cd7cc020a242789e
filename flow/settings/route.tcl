# layers
set clock_layers met3-met4
set layer_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1}

# antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3

# fill, decaps first
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# a delay cell or a cell of the smallest drive farther than this from the SRAM input that it drives gets a
# buffer beside the pin
set weak_cells {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__*_1}
set weak_cell_reach 100.0
set pin_buffer sky130_fd_sc_hd__buf_2
