# laypnr's own options and messages, which the layout scripts reach through these names

# the tree builder spends skew on timing unless -max_skew bounds it; -max_sink_slew sets its slew aim at the
# register pins
proc tree_options {} {
    list -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew
}

# a clock defined anew when the constraints are read a second time
set ::expected_constraint_warnings {STA-9735}

# usage over the adjusted capacity, which the router reports even where it finds free tracks
set ::overflow_message {GRT-9010}

# early and late arrival of a clock edge at a pin, in ns
proc pin_arrival {pin side} {
    get_property $pin arrival_${side}_rise
}
