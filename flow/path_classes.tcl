source flow/common.tcl
source_settings floorplan timing
set stage legal_place
if {[info exists ::env(CLASSES_STAGE)]} {
    set stage $::env(CLASSES_STAGE)
}
read_stage $stage
if {$stage ni {legal_place}} {
    set ::clock_tree_built 1
}
read_func_constraints
set_routing_layers -signal $signal_layers
if {$stage in {legal_place clock_tree}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
set reports $build/path_classes/$stage
file mkdir $reports

# endpoints within this margin of failing are counted too
set margin 0.5
if {[info exists ::env(CLASSES_MARGIN)]} {
    set margin $::env(CLASSES_MARGIN)
}

# a path's class, from its start and end; the first rule that matches wins
proc path_class {start end start_clock end_clock} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set end_cell [expr {[$end is_top_level_port] ? "" : [get_property [get_cells -of_objects $end] ref_name]}]
    set start_cell [expr {[$start is_top_level_port] ? "" : [get_property [get_cells -of_objects $start] ref_name]}]
    if {[string match u_back.u_tracker.* $start_name] && [string match u_back.u_tracker.* $end_name]} {
        return "tracker loop"
    }
    if {[string match *dlclkp* $end_cell]} {
        return "clock gate enable"
    }
    if {[string match sky130_sram_* $start_cell]} {
        return "SRAM read data"
    }
    if {[string match sky130_sram_* $end_cell]} {
        return "SRAM address and write data"
    }
    if {[$start is_top_level_port]} {
        return "input port"
    }
    if {[$end is_top_level_port]} {
        return "output port"
    }
    if {$start_clock ne $end_clock} {
        return "crossing $start_clock to $end_clock"
    }
    foreach {pattern name} {
        u_engine0.* "engine butterfly" g_engine1.* "engine butterfly" u_back.u_estimator.* estimator
        u_back.u_power_pass.* "power pass" u_back.u_report_link.* "report link" u_back.u_tracker.* "tracker inputs"
        u_correlator.* correlator u_axi.* "register block" u_seq.* "zone sequencer"
    } {
        if {[string match $pattern $end_name]} {
            return $name
        }
    }
    return "other ([lindex [split $end_name .] 0])"
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_property $clock full_name]}]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
array set count {}
array set failing {}
array set worst {}
array set total {}
array set example {}
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set start [$path startpoint]
    set end [$path endpoint]
    set start_clock [clock_name [$path startpoint_clock]]
    set end_clock [clock_name [$path endpoint_clock]]
    set class [path_class $start $end $start_clock $end_clock]
    if {![info exists count($class)]} {
        set count($class) 0
        set failing($class) 0
        set total($class) 0.0
        set worst($class) $slack
        set example($class) $path
    }
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
        set total($class) [expr {$total($class) + $slack}]
    }
    if {$slack < $worst($class)} {
        set worst($class) $slack
        set example($class) $path
    }
}

set lines [list [format "stage %s corner %s mode func, setup WNS %.3f ns, TNS %.3f ns; endpoints within %.1f ns of failing, by class" \
    $stage $corner [worst_slack -max] [total_negative_slack -max] $margin]]
lappend lines [format "%-38s %9s %9s %9s %10s  %s" class worst_ns failing near tns_ns "worst path"]
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
    set path $example($class)
    lappend lines [format "%-38s %9.3f %9d %9d %10.3f  %s -> %s" $class $worst($class) $failing($class) $count($class) \
        $total($class) [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set file [open $reports/classes.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# each class's worst path, in full
set file [open $reports/worst_paths.rpt w]
close $file
foreach class [array names example] {
    set path $example($class)
    report_checks -path_delay max -from [$path startpoint] -to [$path endpoint] -fields {slew cap fanout} \
        >> $reports/worst_paths.rpt
}

# the tracker loop by its endpoint groups, so that the loop's parts can be read apart
set tracker_groups {
    "entry bins" u_back.u_tracker.list_bin* "entry powers" u_back.u_tracker.list_power*
    "entry flags" {u_back.u_tracker.list_valid* u_back.u_tracker.list_collided*}
    "power compares" {u_back.u_tracker.*greater_equal* u_back.u_tracker.*reference_reach*}
    "window hits" u_back.u_tracker.*_hit* "insert slot" u_back.u_tracker.window_slot*
}
set file [open $reports/tracker.rpt w]
close $file
set tracker_lines {}
foreach {name patterns} $tracker_groups {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property $cell is_sequential]} {
                lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
            }
        }
    }
    if {![llength $pins]} {
        lappend tracker_lines [format "%-16s no registers" $name]
        continue
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins] 0]
    lappend tracker_lines [format "%-16s %4d registers, worst slack %.3f ns from %s" $name [llength $pins] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
    report_checks -path_delay max -to [$path endpoint] -fields {slew cap fanout} >> $reports/tracker.rpt
}
set file [open $reports/tracker.txt w]
puts $file [join $tracker_lines \n]
close $file
puts [join $tracker_lines \n]
