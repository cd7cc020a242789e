source flow/common.tcl
source_settings floorplan timing
set mode func
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
}
read_stage legal_place
read_constraints $mode
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set reports $build/placed_timing
file mkdir $reports

# every endpoint timed; the timer lists pins that only a set_max_delay from an unclocked port reaches, which
# are timed all the same
tee -variable said {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}
fail_on [llength [lsearch -all -regexp [split $said \n] {(?i)warning}]] "timing checks in mode $mode:\n$said"
tee -variable said {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $said \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set end [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$end eq "" || ![llength [find_timing_paths -to $end -path_delay max]]} {
        lappend untimed $name
    }
}
fail_on [llength $untimed] "unconstrained endpoints in mode $mode: [lrange $untimed 0 19]"

# setup, the worst paths and hold
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/$mode.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/$mode.paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/$mode.hold.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

# the tracker loop: paths that start and end at the peak tracker's registers
set tracker {}
foreach cell [all_registers -cells] {
    foreach pattern $tracker_cells {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend tracker $cell
        }
    }
}
if {![llength $tracker]} {
    error "no register matches $tracker_cells"
}
report_checks -path_delay max -from $tracker -to $tracker -fields {slew cap fanout} > $reports/$mode.tracker.rpt
set tracker_path [lindex [find_timing_paths -path_delay max -from $tracker -to $tracker] 0]
set tracker_slack [expr {$tracker_path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$tracker_path slack]]]}]

# the bank paths: the worst setup into the SRAMs' inputs and from their outputs
set macro_inputs {}
set macro_outputs {}
foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input"} {
            lappend macro_inputs $pin
        } else {
            lappend macro_outputs $pin
        }
    }
}
set bank_slack {}
foreach {side pins} [list -to $macro_inputs -from $macro_outputs] {
    set path [lindex [find_timing_paths -path_delay max $side $pins] 0]
    lappend bank_slack [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
}
report_checks -path_delay max -to $macro_inputs -fields {slew cap fanout} > $reports/$mode.bank_in.rpt
report_checks -path_delay max -from $macro_outputs -fields {slew cap fanout} > $reports/$mode.bank_out.rpt

# cells and area without taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match $tap_cells [$master getName]]} {
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set summary [format "mode %s corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, tracker loop %s ns over %d registers, bank paths in %s ns and out %s ns, %d cells, %.0f um2" \
    $mode $corner $setup_wns $setup_tns $hold_wns $tracker_slack [llength $tracker] {*}$bank_slack $cells $area]
puts $summary
if {$tracker_slack ne "none" && $tracker_slack < $tracker_margin} {
    puts "note: the tracker loop keeps less than $tracker_margin ns"
}
set file [open $reports/$mode.summary.txt w]
puts $file $summary
close $file
