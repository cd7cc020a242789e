# the SRAM ports' gates stand at the macros' pins, some at the die's edge, 700 um from any other logic, where the
# forty clusters cannot reach them all; their enable registers, each a copy of its port's access decode, are
# admitted beyond the reach and into the face channels, so each read face's cluster stands among its bank's read
# registers as in revision A. An ECO of a port's access changes its decode, whose registers stay within reach.
set spare_admitted {*.read_open* *.write_open* *.port_open*}
set spare_admitted_count 18
