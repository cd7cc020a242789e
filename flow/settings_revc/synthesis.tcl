# the tracker's loop built to its layout margin
source flow/settings/timing.tcl
lappend synthesis_constraints flow/constraints/tracker_margin.sdc
