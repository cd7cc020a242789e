# the block's ports against its own clock edges in functional operation, with the assumed drivers and loads, the
# functional constraints' derates and no budgets or uncertainty, so that the timing model and the flat layout can
# be compared port by port

# clocks
set core_period 12.207
set axi_period 24.414
# a faster grade's port constraints set its own periods before reading these
if {[info exists ::grade_core_period]} {
    set core_period $::grade_core_period
    set axi_period $::grade_axi_period
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]

# mode
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
# the model holds the block's derates in its input checks but not in its clock to output arcs, which take these
# as any cell does; the read-back sets the SRAMs' own derates on the flat layout, which alone has SRAMs
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# demapper stream, report link and core reset on clk
set_input_delay 0.0 -clock clk [get_ports {dm_* mac_ready rst_n}]
set_output_delay 0.0 -clock clk [get_ports {mac_data* mac_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# register interface, interrupt and register reset on s_axi_aclk
set_input_delay 0.0 -clock s_axi_aclk [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                                                 s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready s_axi_aresetn}]
set_output_delay 0.0 -clock s_axi_aclk [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                                                  s_axi_rvalid s_axi_rdata* s_axi_rresp* irq scan_out[4]}]

# resets
# both enter two-stage synchronizers and have no hold check, as in the functional constraints from which the model
# is written
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
