set top ranging_detector
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set constraints flow/constraints/ranging_detector.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set constraints $::env(FLOW_SDC)
}
set corner ss_100C_1v60
set corners [list $corner]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# the place-and-route tool's own options and messages
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# a derivative's folder holds only the stages whose settings it changes, each read after the base
set settings flow/settings
set variant_settings {}
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    set variant_settings $::env(FLOW_VARIANT)
}
proc source_settings {args} {
    foreach stage $args {
        uplevel #0 [list source $::settings/$stage.tcl]
        if {$::variant_settings ne "" && [file exists $::variant_settings/$stage.tcl]} {
            uplevel #0 [list source $::variant_settings/$stage.tcl]
        }
    }
}

# the SRAM views come from the build folder, where their 0.04 ns pin slew limit is taken out and their input
# pins carry an antenna gate area
proc read_libraries {{lef 1}} {
    global kit platform build corner corners
    if {$lef} {
        read_lef $platform/lef/sky130_fd_sc_hd.tlef
        read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
        foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
            read_lef $build/views/$macro.lef
        }
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach name $corners {
            read_liberty -corner $name $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$name.lib
            foreach view [glob $build/views/*.lib] {
                read_liberty -corner $name $view
            }
        }
    } else {
        read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        foreach view [glob $build/views/*.lib] {
            read_liberty $view
        }
    }
    set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}
    source $platform/setRC.tcl
}

proc read_stage {stage} {
    global build top
    read_db $build/$stage/$top.odb
    read_libraries 0
}

proc write_stage {stage} {
    global build top
    file mkdir $build/$stage
    write_db $build/$stage/$top.odb
    write_def $build/$stage/$top.def
}

# a constraint that matches nothing only warns in the timer, so any warning while reading stops the flow
proc read_constraints {mode} {
    global constraints
    set ::SIGNOFF_MODE $mode
    tee -variable said [list read_sdc $constraints]
    set warnings [lsearch -all -inline -regexp [split $said \n] {(?i)warning|error}]
    set warnings [lsearch -all -inline -not -regexp $warnings $::expected_constraint_warnings]
    if {[llength $warnings]} {
        error "constraints in mode $mode:\n[join $warnings \n]"
    }
}

# shift mode in a session that read the functional constraints first: the functional holds on the scan ports go
proc read_shift_constraints {} {
    read_constraints shift
    unset_case_analysis [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
}

# and back: the shift budgets on the scan outputs go
proc read_func_constraints {} {
    read_constraints func
    unset_output_delay -clock clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
    unset_output_delay -clock s_axi_aclk [get_ports {scan_out[4]}]
}

# repair aims below the constraints' slew limit, because the estimates read long wires lighter than extraction
# does
proc repair_limits {} {
    set_max_transition $::repair_max_slew [current_design]
}

# scan_en and scan_mode lose their case analysis, so that repair buffers their nets like any other
proc free_scan_controls {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}

# a global route whose usage is over the adjusted capacity anywhere goes no further, even where the router finds
# free tracks
proc route_globally {args} {
    tee -variable said [list global_route {*}$args]
    set over [lsearch -all -inline -regexp [split $said \n] $::overflow_message]
    fail_on [llength $over] "global route with overflow: [join $over]"
}

# violations in a router's report
proc report_count {path} {
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc fail_on {count what} {
    if {$count > 0} {
        error "$count $what"
    }
}

proc master_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# setup, hold and the tracker loop for the stage's log and figures file
proc report_figures {stage mode} {
    global build corners
    source_settings timing
    set tracker {}
    foreach cell [all_registers -cells] {
        foreach pattern $::tracker_cells {
            if {[string match $pattern [get_full_name $cell]]} {
                lappend tracker $cell
            }
        }
    }
    set figures [list stage $stage mode $mode]
    foreach name $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        lappend figures $name [format "setup %.3f tns %.3f hold %.3f" [worst_slack {*}$scene -max] \
            [total_negative_slack {*}$scene -max] [worst_slack {*}$scene -min]]
    }
    set path [lindex [find_timing_paths -path_delay max -from $tracker -to $tracker] 0]
    lappend figures tracker_loop [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
    set file [open $build/$stage/figures.$mode.txt w]
    foreach {key value} $figures {
        puts $file "$key: $value"
        puts "$stage: $key: $value"
    }
    close $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/$stage/$mode.setup.rpt
    report_checks -path_delay min -group_path_count 5 > $build/$stage/$mode.hold.rpt
}

proc floating_supply_pins {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $floating
}

# a derivative's SRAM port gates: each stands in the face channel at the end of its macro nearer the clock pin,
# inset from the side channel's mouth, with the OR of its enable and the register ahead of it beside it; returns
# the gates
proc place_macro_gates {inset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set inset [expr {round($inset * $dbu)}]
    set gates {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads [lmap iterm [[$output getNet] getITerms] {
            expr {[$iterm getInst] eq $inst ? [continue] : $iterm}
        }]
        if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
            continue
        }
        set pin [lindex $loads 0]
        set macro [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] found pin_x pin_y
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$macro xMin] + $inset), [$macro xMax] - $width - $inset)}]
        set beside [expr {$pin_x > [$macro xCenter] ? $x - $width : $x + $width}]
        if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
            set y [expr {[$macro yMin] - 2 * $row_height}]
            set next [expr {$y - $row_height}]
        } else {
            set y [expr {[$macro yMax] + $row_height}]
            set next [expr {$y + $row_height}]
        }
        $inst setLocation $x $y
        lappend gates $inst
        set moved 0
        set enable [[[$inst findITerm GATE] getNet] getFirstOutput]
        if {$enable ne "NULL"} {
            set driver [$enable getInst]
            $driver setLocation $beside $y
            incr moved
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                set source [[$input getNet] getFirstOutput]
                if {$source ne "NULL" && ![[$source getInst] isBlock] && [llength [[$input getNet] getITerms]] <= 3
                    && [string match *df* [[[$source getInst] getMaster] getName]]} {
                    [$source getInst] setLocation $beside $next
                    incr moved
                }
            }
        }
        puts [format "macro gate %-36s at %.1f %.1f um, pin %.1f %.1f um, %d enable cells beside it" [$inst getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$pin_x / double($dbu)}] \
            [expr {$pin_y / double($dbu)}] $moved]
    }
    return $gates
}
