source flow/common.tcl
set corner ff_n40C_1v95
set corners [list $corner]
set out $::env(TIMING_OUT)
file mkdir $out
file delete -force $out/hold.rpt $out/hold.txt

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

# the constraints are read once here, so no warning is expected
set ::clock_tree_built 1
set ::expected_constraint_warnings {^$}
read_constraints func

# worst hold path into the register's data input
set pin [get_pins $::env(TIMING_PIN)]
if {[llength $pin] != 1} {
    error "$::env(TIMING_PIN) names [llength $pin] pins"
}
set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
if {$path eq ""} {
    error "no hold path to $::env(TIMING_PIN)"
}
set slack [format %.3f [sta::time_sta_ui [$path slack]]]

# the report searches again, which frees the path found above
report_checks -path_delay min -to $pin -fields {slew cap} -digits 3 > $out/hold.rpt
set file [open $out/hold.txt w]
puts $file "pin: $::env(TIMING_PIN)"
puts $file "hold slack: $slack"
close $file
puts "spare timing: [join [split [string trim [read [open $out/hold.txt]]] \n] {, }]"
