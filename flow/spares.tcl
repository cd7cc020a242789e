source flow/common.tcl
source_settings floorplan scan spares
read_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# a derivative's SRAM port gates stand at the macros' pins, some far from any logic, and the settings admit
# their enable registers, which copy the ports' access decode, beyond the clusters' reach and into the channels
proc admitted_register {name} {
    if {[info exists ::spare_admitted]} {
        foreach pattern $::spare_admitted {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

# registers with their places; global placement can leave a register over the keep-out, which the legaliser
# moves to its nearest edge, so it is counted there
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        lappend keepouts [list [um [$box xMin]] [um [$box yMin]]]
    }
}
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
        continue
    }
    if {[admitted_register [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0
        if {$x > $x0 && $y > $y0} {
            if {$x - $x0 < $y - $y0} {
                set x $x0
            } else {
                set y $y0
            }
        }
    }
    lappend registers [list [$inst getName] $x $y]
}
puts "spares: [llength $registers] registers"

proc module_registers {modules} {
    set found {}
    foreach register $::registers {
        foreach module $modules {
            if {[string match $module* [lindex $register 0]]} {
                lappend found $register
                break
            }
        }
    }
    if {![llength $found]} {
        error "no register in $modules"
    }
    return $found
}

proc distance {a b} {
    expr {hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2])}
}

proc nearest_distance {register points} {
    set best 1e9
    foreach point $points {
        set best [expr {min($best, [distance $register [list {} {*}$point]])}]
    }
    return $best
}

# points spread over a set of registers: the one nearest their centre first, then each time the register
# farthest from every point so far
proc spread {candidates count {taken {}}} {
    set points {}
    if {![llength $taken]} {
        set x [expr {[tcl::mathop::+ {*}[lmap r $candidates {lindex $r 1}]] / [llength $candidates]}]
        set y [expr {[tcl::mathop::+ {*}[lmap r $candidates {lindex $r 2}]] / [llength $candidates]}]
        set first [lindex [lsort -real -index end [lmap r $candidates {list {*}$r [distance $r [list {} $x $y]]}]] 0]
        lappend points [lrange $first 1 2]
        incr count -1
    }
    for {set index 0} {$index < $count} {incr index} {
        set all [concat $taken $points]
        set far [lindex [lsort -real -decreasing -index end [lmap r $candidates {list {*}$r [nearest_distance $r $all]}]] 0]
        lappend points [lrange $far 1 2]
    }
    return $points
}

# clusters: region, place and the clock of its flop
set clusters {}
foreach region $spare_regions {
    lassign $region name count modules clock
    foreach point [spread [module_registers $modules] $count] {
        lappend clusters [list $name {*}$point $clock]
    }
}

# face channels: the gaps below, between and above each column's macros, across the column's width; a cluster
# sits among the channel's registers, or in its middle where it has none
proc macro_of {module} {
    set inst [$::block findInst $module.u_macro]
    if {$inst eq "NULL"} {
        error "no macro $module.u_macro"
    }
    return $inst
}
set core [$block getCoreArea]
set keepout_bottom [um [$core yMax]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set keepout_bottom [expr {min($keepout_bottom, [um [$box yMin]])}]
    }
}
set channels [dict create]
foreach column [list $west_column $east_column] {
    set boxes [lmap module $column { [macro_of $module] getBBox }]
    set x0 [um [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
    set x1 [um [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
    set stack [lsort -real -index 1 [lmap module $column { list $module [um [[[macro_of $module] getBBox] yMin]] }]]
    set below [um [$core yMin]]
    set previous ""
    foreach entry $stack {
        lassign $entry module bottom
        dict set channels "$module south" [list $x0 $below $x1 $bottom]
        if {$previous ne ""} {
            dict set channels "$previous north" [list $x0 $below $x1 $bottom]
        }
        set below [um [[[macro_of $module] getBBox] yMax]]
        set previous $module
    }
    set column_top [expr {$column eq $east_column ? $keepout_bottom : [um [$core yMax]]}]
    dict set channels "$previous north" [list $x0 $below $x1 $column_top]
}
# a centre macro's channels: below it to the core's edge, and above it as deep as the channel below
foreach module $centre_macros {
    set box [[macro_of $module] getBBox]
    dict set channels "$module south" [list [um [$box xMin]] [um [$core yMin]] [um [$box xMax]] [um [$box yMin]]]
    dict set channels "$module north" [list [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] \
        [expr {[um [$box yMax]] + $centre_face_channel}]]
}
foreach {module face} $spare_read_faces {
    lassign [dict get $channels "$module $face"] x0 y0 x1 y1
    set inside {}
    foreach register $registers {
        lassign $register name x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend inside $register
        }
    }
    if {[llength $inside]} {
        set x [expr {[tcl::mathop::+ {*}[lmap r $inside {lindex $r 1}]] / [llength $inside]}]
        set y [expr {[tcl::mathop::+ {*}[lmap r $inside {lindex $r 2}]] / [llength $inside]}]
    } else {
        # the placer took this bank's read registers out of the channel, so the cluster goes among them
        set inside [module_registers $module.read_data]
        set x [expr {[tcl::mathop::+ {*}[lmap r $inside {lindex $r 1}]] / [llength $inside]}]
        set y [expr {[tcl::mathop::+ {*}[lmap r $inside {lindex $r 2}]] / [llength $inside]}]
    }
    lappend clusters [list channel $x $y clk]
    puts [format "spares: %s %s channel %.1f to %.1f um, %d registers, cluster at %.1f %.1f" $module $face $y0 $y1 \
        [llength $inside] $x $y]
}

# the rest by greedy cover: each goes to the register that brings the most registers still out of reach within
# the aim, which is kept under the limit to leave room for legalisation
set points [lmap cluster $clusters { lrange $cluster 1 2 }]
set candidates {}
foreach register $registers {
    if {[incr candidate_index] % $spare_cover_stride == 0} {
        lappend candidates $register
    }
}
set outside {}
foreach register $registers {
    if {[nearest_distance $register $points] > $spare_cover_aim} {
        lappend outside $register
    }
}
for {set index 0} {$index < $spare_cover_clusters} {incr index} {
    set best ""
    set best_count -1
    foreach candidate $candidates {
        lassign $candidate name x y
        set count 0
        foreach register $outside {
            if {hypot([lindex $register 1] - $x, [lindex $register 2] - $y) <= $spare_cover_aim} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    lassign $best name x y
    lappend points [list $x $y]
    lappend clusters [list cover $x $y clk]
    set outside [lmap register $outside {
        expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y) > $spare_cover_aim ? $register : [continue]}
    }]
    puts [format "spares: cover cluster at %.1f %.1f by %s, %d registers still beyond %.0f um" $x $y $name \
        [llength $outside] $spare_cover_aim]
}
set worst 0.0
foreach register $registers {
    set worst [expr {max($worst, [nearest_distance $register $points])}]
}
puts [format "spares: %d clusters, every register within %.1f um of one" [llength $clusters] $worst]
foreach register $registers {
    set reach [nearest_distance $register $points]
    if {$reach > $spare_register_reach} {
        puts [format "spares: %s at %.1f %.1f is %.1f um from a cluster" {*}$register $reach]
    }
}
if {$worst > $spare_register_reach} {
    error [format "a register lies %.1f um from the nearest cluster, over %.1f" $worst $spare_register_reach]
}

# cells of a cluster in three rows around its point, for the legaliser to settle
set scan_net [[$block findBTerm $scan_enable] getNet]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc new_cell {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# a cluster inside a module's placement region joins its group, or the legaliser pushes it out to the edge
proc group_at {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
                set group [$::block findGroup [$region getName]]
                if {$group ne "NULL"} {
                    return $group
                }
            }
        }
    }
    return ""
}

file mkdir $build/spares
set record [open $build/spares/clusters.txt w]
set numbers [dict create]
foreach cluster $clusters {
    lassign $cluster region x y clock
    dict incr numbers $region
    set prefix ${spare_prefix}_${region}_[expr {[dict get $numbers $region] - 1}]
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
        error "no clock net $clock"
    }
    set cells {}
    lappend cells [list tie $spare_tie] [list flop $spare_flop]
    foreach {kind master} $spare_gates {
        lappend cells [list $kind $master]
    }
    set group [group_at $x $y]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set kinds [dict create]
    set offset 0.0
    set row 0
    set tied 0
    foreach cell $cells {
        lassign $cell kind master
        dict incr kinds $kind
        set inst [new_cell ${prefix}_${kind}_[expr {[dict get $kinds $kind] - 1}] $master \
            [expr {$x - 10.0 + $offset}] [expr {$y + ($row - 1) * $row_height}]]
        if {$group ne ""} {
            $group addInst $inst
        }
        set offset [expr {$offset + [um [[$inst getMaster] getWidth]]}]
        if {$offset > 20.0} {
            set offset 0.0
            incr row
        }
        switch $kind {
            tie {
                [$inst findITerm LO] connect $low
                [$inst findITerm HI] connect $high
                $inst setDoNotTouch 1
            }
            flop {
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SCE] connect $scan_net
            }
            diode {
                $inst setDoNotTouch 1
            }
            default {
                # inputs alternate between the tie's two outputs, outputs stay open
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    $iterm connect [expr {$tied % 2 ? $high : $low}]
                    incr tied
                }
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts $record [format "%s %s %.1f %.1f %s %s" $prefix $region $x $y $clock [expr {$group eq "" ? "-" : [$group getName]}]]
}
close $record
global_connect

set total [llength [lmap inst [$block getInsts] {
    expr {[string match ${spare_prefix}_* [$inst getName]] ? $inst : [continue]}
}]]
puts "spares: $total cells in [llength $clusters] clusters"
write_stage spares
