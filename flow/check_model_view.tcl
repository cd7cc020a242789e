source flow/common.tcl
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set out $::env(VIEWS_OUT)
file mkdir $out/check

# the routed block with this corner's extraction, or the timing model alone under a top with the same ports
if {$side eq "flat"} {
    read_stage final
    read_spef $out/$top.$corner.spef
} else {
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $out/${top}_$corner.lib

    # the netlist's port declarations, wired straight to the model
    set ports {}
    set file [open $out/$top.v]
    while {[gets $file line] >= 0 && ![string match "*wire *" $line]} {
        if {[regexp {^\s*(input|output)\s} $line]} {
            lappend ports [string trim $line]
        }
    }
    close $file
    set names [lmap port $ports {lindex [string trimright $port ";"] end}]
    set file [open $out/check/$corner.model_top.v w]
    puts $file "module ${top}_model ([join $names {, }]);"
    puts $file [join $ports \n]
    puts $file "$top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $out/check/$corner.model_top.v
    link_design ${top}_model
}

# the same port constraints on both, and the worst slack of the paths through each port
set ports_constraints flow/constraints/ranging_detector_ports.sdc
if {[info exists ::env(VIEW_PORTS_SDC)]} {
    set ports_constraints $::env(VIEW_PORTS_SDC)
}
read_sdc $ports_constraints
# the SRAMs' derates, on the side that has SRAMs
if {$side eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
}
set file [open $out/check/$corner.$side.slacks w]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk s_axi_aclk}} {
        continue
    }
    puts $file [format "%s %s %.4f %.4f" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $file
