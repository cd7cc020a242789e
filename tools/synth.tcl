source flow/settings/synthesis.tcl
if {[info exists ::env(FLOW_VARIANT)] && [file exists $::env(FLOW_VARIANT)/synthesis.tcl]} {
    source $::env(FLOW_VARIANT)/synthesis.tcl
}
set out $::env(SYNTH_OUT)
if {[info exists ::env(ENGINES)] && $::env(ENGINES) ne ""} {
    set engines $::env(ENGINES)
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries; the first sets the units, the macros' views come last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro $macro_masters {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
set_dont_use $dont_use
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macro_masters {
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}

# registers stay as written, by name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
set_keep_hierarchy {*}$kept_modules

set files {}
foreach line [split [read [open $::env(SYNTH_RTL)]] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line ne ""} {
        lappend files $line
    }
}
read_rtl -top $top -parameter ENGINES=$engines {*}$files

# instantiated clock gates stay, also where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_nets $kept_nets]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# sourced, not read, so that a failing command stops the run
foreach file $synthesis_constraints {
    source $file
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/$top.v
