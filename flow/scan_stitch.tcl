source flow/common.tcl
source_settings scan
read_stage spares
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the port that a net comes from, through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        set input ""
        if {[regexp {__(s?dlclkp)_} $master]} {
            set input CLK
        } elseif {[regexp {__(clk)?(buf|inv|clkinv|dlygate)} $master]} {
            set input A
        }
        if {$input eq ""} {
            return ""
        }
        set net [[[$driver getInst] findITerm $input] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# a synchronizer's first stage loads its data straight from an asynchronous port
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [source_port $net] in $::asynchronous_inputs}
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# scan flops by clock domain
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_\d+$} $master -> family] || $family ni $scan_masters} {
        continue
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
fail_on [llength $unclocked] "scan flops with no clock port: [lrange $unclocked 0 9]"
dict for {clock flops} $domains {
    puts "scan stitch: [llength $flops] flops on $clock"
}

# order by location: the domain is cut into stripes, one a chain; each runs up its west half and down its east half
proc serpentine {flops ascending} {
    global scan_band
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $scan_band))}] $flop
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$ascending} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        lappend order {*}[expr {$eastward ? $row : [lreverse $row]}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

file mkdir $build/scan_stitch
set chain_file [open $build/scan_stitch/chains.txt w]
set by_clock [dict create]
foreach chain $chains {
    lassign $chain clock index
    dict lappend by_clock $clock $index
}
foreach domain [dict keys $domains] {
    if {![dict exists $by_clock $domain]} {
        error "scan flops on $domain, which has no chain"
    }
}
dict for {clock indexes} $by_clock {
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $indexes]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set index [lindex $indexes $part]
        set stripe [lrange $flops [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                          [serpentine [lrange $stripe $half end] 0]]
        set order [lmap flop $order { lindex $flop 0 }]

        # a synchronizer's second stage follows its first, so that the first feeds one flop alone; no chain ends
        # on a first stage
        foreach inst $order {
            if {![first_stage $inst]} {
                continue
            }
            set second ""
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $order [$iterm getInst]] >= 0} {
                    set second [$iterm getInst]
                }
            }
            if {$second ne ""} {
                set order [lsearch -all -inline -exact -not $order $second]
                set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
            }
        }
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [first_stage [lindex $order $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "chain $index holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # scan_in, through each flop, to scan_out
        set in_term [$block findBTerm "scan_in\[$index\]"]
        set out_term [$block findBTerm "scan_out\[$index\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "chain $index: the design lacks scan_in\[$index\] or scan_out\[$index\]"
        }
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_term connect $previous
        }
        set position 0
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q] "scan_chain_${index}_$position"]
            puts $chain_file "$index $position $clock [$inst getName]"
            incr position
        }

        # the tie that held scan_out low goes, and a buffer from the last flop drives it
        set out_net [$out_term getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
            $out_term connect $out_net
        }
        set stale {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend stale [$iterm getInst]
                $iterm disconnect
            } else {
                error "scan_out\[$index\] has a load: [[$iterm getInst] getName]"
            }
        }
        while {[llength $stale]} {
            set inst [lindex $stale 0]
            set stale [lrange $stale 1 end]
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
                        set loaded 1
                    }
                }
            }
            if {$loaded} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                $iterm disconnect
                if {[$iterm isInputSignal]} {
                    set driver [driver_of $net]
                    if {$driver ne ""} {
                        lappend stale [$driver getInst]
                    }
                }
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
        }
        set last_flop [lindex $order end]
        set buffer [odb::dbInst_create $block [$db findMaster $scan_output_buffer] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        $buffer setLocation {*}[$last_flop getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan stitch: chain $index on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [$last_flop getName]"
    }
}
close $chain_file
global_connect

write_stage scan_stitch
