# laypnr's own options for the hand-off views, on top of those of the layout steps
source tools/layout_hooks.tcl

# the abstract keeps the shapes of every layer within 10 um of the outline, where the top's wires reach the pins,
# and closes the rest of each layer that the block uses
proc abstract_options {} {
    list -edge_detail 10
}

# opens, dead ends and rings that the router's own check finds by metal, as a count
proc open_wires {} {
    check_wiring -verbose
}
