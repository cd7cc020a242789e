source flow/common.tcl
set mode $::env(VIEW_MODE)
set out $::env(VIEWS_OUT)
read_stage final
read_spef $out/$top.$corner.spef

# the mode's constraints with the sign-off helpers, written out with every value resolved
set ::clock_tree_built 1
read_constraints $mode
write_sdc $out/$top.$mode.sdc

# slack at every endpoint, which the written constraints must give again on the netlist
file mkdir $out/check
set file [open $out/check/$mode.flow.slacks w]
foreach pin [sta::endpoints] {
    puts $file [format "%s %.4f %.4f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $file
