# tracker loop, read by synthesis alone
# The loop's registers get the period less the tracker margin that the routed layout must keep. Against the whole
# period synthesis builds the power compare ahead of the insertion slot as a ripple chain, which routing leaves
# under that margin. This only tightens paths inside one clock, and timing after synthesis uses the mode's
# constraints alone.
set tracker_registers {}
foreach register [all_registers -cells] {
    if {[regexp {^u_back[./]u_tracker[./]} [get_full_name $register]]} {
        lappend tracker_registers $register
    }
}
if {[llength $tracker_registers] == 0} {
    error "tracker_margin.sdc: no tracker registers"
}
set_max_delay [expr {[get_property [get_clocks clk] period] - $tracker_margin}] -from $tracker_registers -to $tracker_registers
