# swap
set scan_twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
    sky130_fd_sc_hd__edfxtp sky130_fd_sc_hd__sedfxtp
    sky130_fd_sc_hd__edfxbp sky130_fd_sc_hd__sedfxbp
}
set scan_enable scan_en

# chains
set chains {
    {clk 0} {clk 1} {clk 2} {clk 3}
    {s_axi_aclk 4}
}
set scan_output_buffer sky130_fd_sc_hd__buf_2
set scan_band 30.0

# no chain ends on a flop that loads one of these
set asynchronous_inputs {rst_n s_axi_aresetn}
