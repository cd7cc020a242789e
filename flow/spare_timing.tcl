source flow/common.tcl
set corner ff_n40C_1v95
set corners [list $corner]
set out $::env(TIMING_OUT)
file mkdir $out
foreach name {hold.rpt setup.rpt worst_hold.rpt worst_setup.rpt net.rpt slew.rpt figures.txt} {
    file delete -force $out/$name
}

# the cells' LEFs go first and the Liberty after the DEF, since the timer takes no dont-use list before a design
# is linked
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef $build/views/$macro.lef
}
read_def $::env(TIMING_DEF)
read_libraries 0
extract_parasitics -ext_model_file $kit/../libs.tech/openlane/rules.openrcx.sky130A.min.calibre
write_spef $out/$top.spef
read_spef $out/$top.spef

# the constraints are read once here, so no warning is expected
set ::clock_tree_built 1
set ::expected_constraint_warnings {^$}
read_constraints func

# worst hold and setup paths into the register's data input
set pin [get_pins $::env(TIMING_PIN)]
if {[llength $pin] != 1} {
    error "$::env(TIMING_PIN) names [llength $pin] pins"
}
proc pin_slack {pin delay} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
    if {$path eq ""} {
        error "no $delay path to $::env(TIMING_PIN)"
    }
    return [format %.3f [sta::time_sta_ui [$path slack]]]
}
set hold [pin_slack $pin min]
set setup [pin_slack $pin max]

# each report searches again, which frees the paths found above
report_checks -path_delay min -to $pin -fields {slew cap} -digits 3 > $out/hold.rpt
report_checks -path_delay max -to $pin -fields {slew cap} -digits 3 > $out/setup.rpt

# the whole design
set worst_hold [format %.3f [sta::worst_slack -min]]
set worst_setup [format %.3f [sta::worst_slack -max]]
report_checks -path_delay min -fields {slew cap} -digits 3 > $out/worst_hold.rpt
report_checks -path_delay max -fields {slew cap} -digits 3 > $out/worst_setup.rpt

# slew on the diode's net against the least max transition of its pins
set net [get_nets $::env(TIMING_NET)]
if {[llength $net] != 1} {
    error "$::env(TIMING_NET) names [llength $net] nets"
}
report_net -digits 3 [get_full_name $net] > $out/net.rpt
report_check_types -max_slew -net $net -digits 3 -verbose > $out/slew.rpt
set file [open $out/slew.rpt]
set text [read $file]
close $file
if {![regexp {max slew\s+(\S+)\s+slew\s+(\S+)\s+-+\s+Slack\s+(\S+)} $text -> limit slew margin]} {
    error "no slew check on $::env(TIMING_NET)"
}

set file [open $out/figures.txt w]
puts $file "pin: $::env(TIMING_PIN)"
puts $file "hold slack: $hold"
puts $file "setup slack: $setup"
puts $file "worst hold slack: $worst_hold"
puts $file "worst setup slack: $worst_setup"
puts $file "net: $::env(TIMING_NET)"
puts $file "net slew: $slew"
puts $file "net slew limit: $limit"
puts $file "net slew slack: $margin"
close $file
puts "spare timing: hold $hold, setup $setup, worst hold $worst_hold, worst setup $worst_setup,\
    slew $slew of $limit on $::env(TIMING_NET)"
