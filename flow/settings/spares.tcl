# spare clusters, each under its own tie cell
set spare_prefix spare
set spare_tie sky130_fd_sc_hd__conb_1
set spare_flop sky130_fd_sc_hd__sdfxtp_1
set spare_gates {
    nand2 sky130_fd_sc_hd__nand2_1
    nand2 sky130_fd_sc_hd__nand2_1
    nor2 sky130_fd_sc_hd__nor2_1
    nor2 sky130_fd_sc_hd__nor2_1
    inv sky130_fd_sc_hd__inv_1
    inv sky130_fd_sc_hd__inv_1
    and2 sky130_fd_sc_hd__and2_1
    or2 sky130_fd_sc_hd__or2_1
    xor2 sky130_fd_sc_hd__xor2_1
    mux2 sky130_fd_sc_hd__mux2_1
    a21oi sky130_fd_sc_hd__a21oi_1
    o21ai sky130_fd_sc_hd__o21ai_1
    buf sky130_fd_sc_hd__buf_4
    delay sky130_fd_sc_hd__dlygate4sd3_1
    diode sky130_fd_sc_hd__diode_2
}

# regions: name, clusters, the modules whose registers they spread over, the clock of their flops
set spare_regions {
    {tracker 8 {u_back.u_tracker.} clk}
    {axi 6 {u_axi.} s_axi_aclk}
    {estimator 2 {u_back.u_estimator.} clk}
    {report 2 {u_back.u_report_link.} clk}
}
set spare_module_reach 150.0

# one cluster in each face channel where a bank's read data leaves: port 1's on the north face of every macro,
# and the preamble memory's port 0 on its south face
set spare_read_faces {
    u_preamble south u_preamble north u_sum_bank0 north u_sum_bank1 north u_prof_bank0 north u_prof_bank1 north
    u_sum_bank2 north u_sum_bank3 north u_prof_bank2 north u_prof_bank3 north
}

# the rest by greedy cover, which puts them over the engines, the correlator and the demapper input, so that
# every register is within reach of a cluster; every other register is a candidate place
set spare_cover_clusters 12
# 290 um rather than 280, which left a demapper input register at the west edge 60 um past the reach
set spare_cover_aim 290.0
set spare_cover_stride 2
set spare_register_reach 300.0
