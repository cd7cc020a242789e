source flow/common.tcl
set out $::env(VIEWS_OUT)

# the netlist with the slow corner's extraction and the written constraints alone
read_libraries
read_verilog $out/$top.v
link_design $top
read_spef $out/$top.$corner.spef
read_sdc $::env(VIEW_SDC)
foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[info commands $helper] ne ""} {
        error "the sign-off helper $helper is loaded"
    }
}

set file [open $::env(VIEW_SLACKS) w]
foreach pin [sta::endpoints] {
    puts $file [format "%s %.4f %.4f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $file
