# laypnr's own options for routing a metal-only change, on top of those of the layout steps
source tools/layout_hooks.tcl

# the detailed router cures antennas by metal bridges alone, which add no cell, and routes without timing
proc change_route_options {} {
    list -bridge_antennas -no_timing
}

# opens, dead ends and rings that the router's own check finds by metal, as a count
proc open_wires {} {
    check_wiring -verbose
}
