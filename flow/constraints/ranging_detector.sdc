set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
    error "ranging_detector.sdc: unknown mode '$timing_mode'"
}

# clocks
if {$timing_mode eq "func"} {
    set core_period 12.207
    set axi_period 24.414
    # a faster grade's constraints set its own periods before reading these
    if {[info exists ::grade_core_period]} {
        set core_period $::grade_core_period
        set axi_period $::grade_axi_period
    }
} else {
    set core_period 40.0
    set axi_period 40.0
}
# both come from one clock generator, with s_axi_aclk rising on every other rising edge of clk, so they are timed
# together
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en and scan_mode are static in each mode: low in functional operation, high while shifting
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports {scan_en scan_mode}]

# drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# the layout's SRAM views lack their 0.04 ns input slew limit, which no cell meets; this limit holds those pins
set_max_transition 1.0 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]

set demapper_inputs [get_ports dm_*]
set mac_inputs [get_ports mac_ready]
set mac_outputs [get_ports {mac_data* mac_valid}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                           s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp* irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set axi_scan_inputs [get_ports {scan_in[4]}]
set axi_scan_outputs [get_ports {scan_out[4]}]

if {$timing_mode eq "func"} {
    set demapper_budget 4.9
    set mac_budget 6.1
    set axi_budget 11.0
} else {
    set demapper_budget 16.0
    set mac_budget 16.0
    set axi_budget 16.0
    set scan_budget 16.0
}

# demapper stream on clk
set_input_delay {*}$core_outside -max $demapper_budget $demapper_inputs
set_input_delay {*}$core_outside -min 0.0 $demapper_inputs

# report link on clk
set_input_delay {*}$core_outside -max $mac_budget $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max $mac_budget $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# register interface and interrupt on s_axi_aclk
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan chains 0 to 3 on clk, chain 4 on s_axi_aclk
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
    set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
    set_input_delay {*}$axi_outside -max $scan_budget $axi_scan_inputs
    set_input_delay {*}$axi_outside -min 0.0 $axi_scan_inputs
    set_output_delay {*}$axi_outside -max $scan_budget $axi_scan_outputs
    set_output_delay {*}$axi_outside -min 0.0 $axi_scan_outputs
} else {
    # functional operation holds scan_in low
    set_case_analysis 0 [get_ports scan_in*]
    # the scan outputs only follow their chains' last flops, and have no budget outside shift; a period bounds them
    set_max_delay $core_period -ignore_clock_latency -to $core_scan_outputs
    set_max_delay $axi_period -ignore_clock_latency -to $axi_scan_outputs
}

# resets
# rst_n and s_axi_aresetn are asynchronous and enter two-stage synchronizers, so they get a bound within one
# period of their domain and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]
