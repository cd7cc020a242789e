source flow/common.tcl
set corner $::env(CLOCK_CORNER)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
read_stage final
set folder $build/clocks
file mkdir $folder
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $folder/$corner.spef
read_spef $folder/$corner.spef
set ::clock_tree_built 1
read_constraints func

# insertion delay at each register and SRAM clock pin, midway between early and late arrival; clock gates are
# branch points of the tree, not sinks
proc sink_delays {clock} {
    set delays {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set gate 0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set early [pin_arrival $pin min]
        set late [pin_arrival $pin max]
        lappend delays [expr {($early + $late) / 2}]
    }
    return [lsort -real $delays]
}

# the skew between registers that a path joins, uncertainty and CRPR included
proc setup_skew {clock} {
    with_output_to_variable text [list report_clock_skew -clock $clock -digits 3]
    if {![regexp {(-?[0-9.]+) setup skew} $text -> skew]} {
        error "no skew reported for $clock"
    }
    return $skew
}

report_clock_skew -digits 3 > $folder/$corner.skew.rpt
report_clock_latency -include_internal_latency -digits 3 > $folder/$corner.latency.rpt
set file [open $folder/$corner.summary.txt w]
foreach clock {clk s_axi_aclk} {
    set delays [sink_delays $clock]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set line [format "%-13s %-10s %5d sinks  insertion %.3f to %.3f ns, mean %.3f ns  spread %.3f ns  setup skew %.3f ns" \
        $corner $clock [llength $delays] [lindex $delays 0] [lindex $delays end] $mean \
        [expr {[lindex $delays end] - [lindex $delays 0]}] [setup_skew $clock]]
    puts $line
    puts $file $line
}
close $file
