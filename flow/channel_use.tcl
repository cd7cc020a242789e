source flow/common.tcl
source_settings floorplan clock_tree route
set corners $timing_corners

# the clock tree stage's database routed globally with the flow's layers and adjustments, overflow allowed, so
# that an arrangement can be judged before its global route passes
read_stage clock_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 100
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

proc macro_box {name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro in $name"
}

# face channels: below, between and above each column's macros across the column's width, and below and above
# each centre macro across its own
set core [$block getCoreArea]
set keepout_bottom [$core yMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set keepout_bottom [expr {min($keepout_bottom, [$box yMin])}]
    }
}
set channels {}
foreach column [list $west_column $east_column] side {west east} {
    set boxes [lsort -integer -index 1 [lmap bank $column {
        set box [macro_box $bank]
        list $bank [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }]]
    set x0 [tcl::mathfunc::min {*}[lmap entry $boxes {lindex $entry 3}]]
    set x1 [tcl::mathfunc::max {*}[lmap entry $boxes {lindex $entry 4}]]
    set below [$core yMin]
    set under "core edge"
    foreach entry $boxes {
        lassign $entry bank bottom top
        lappend channels [list "$side $under to $bank" $x0 $below $x1 $bottom]
        set below $top
        set under $bank
    }
    set ceiling [expr {$side eq "east" ? $keepout_bottom : [$core yMax]}]
    lappend channels [list "$side $under to [expr {$side eq "east" ? "keep-out" : "core edge"}]" $x0 $below $x1 $ceiling]
}
foreach bank $centre_macros {
    set box [macro_box $bank]
    lappend channels [list "centre core edge to $bank" [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
    lappend channels [list "centre $bank north face" [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + round($centre_face_channel * $dbu)}]]
}

# the global router's guides, by gcell: a net crosses a gcell boundary on a layer where it has guides on both sides
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
proc grid_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}
set layers {met1 met3}
foreach layer $layers {
    set crossings($layer) [dict create]
}
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set cells [dict create]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        set box [$guide getBox]
        set first_column [grid_index $columns [$box xMin]]
        set last_column [grid_index $columns [expr {[$box xMax] - 1}]]
        set first_row [grid_index $rows [$box yMin]]
        set last_row [grid_index $rows [expr {[$box yMax] - 1}]]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                dict set cells $layer,$column,$row 1
            }
        }
    }
    if {[dict size $cells]} {
        incr guided
    }
    foreach key [dict keys $cells] {
        lassign [split $key ,] layer column row
        if {[dict exists $cells $layer,[expr {$column + 1}],$row]} {
            dict incr crossings($layer) $column,$row
        }
    }
}
if {!$guided} {
    error "the global route database holds no guides"
}

# each channel's use: the most nets that cross one gcell boundary inside it, against the tracks its height holds
set tech [[ord::get_db] getTech]
file mkdir $build/channels
set file [open $build/channels/channels.txt w]
set line [format "%-44s %8s  %-22s %-22s" channel height "met1 used/tracks" "met3 used/tracks"]
puts $file $line
puts $line
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set first_row [grid_index $rows $y0]
    set last_row [grid_index $rows [expr {$y1 - 1}]]
    set first_column [grid_index $columns $x0]
    set last_column [grid_index $columns [expr {$x1 - 1}]]
    set fields {}
    foreach layer $layers {
        set most 0
        for {set column $first_column} {$column < $last_column} {incr column} {
            set used 0
            for {set row $first_row} {$row <= $last_row} {incr row} {
                # only gcells whose centre lies inside the channel
                set centre [expr {([lindex $rows $row] + [lindex $rows [expr {min($row + 1, [llength $rows] - 1)}]]) / 2}]
                if {$centre < $y0 || $centre > $y1} {
                    continue
                }
                if {[dict exists $crossings($layer) $column,$row]} {
                    incr used [dict get $crossings($layer) $column,$row]
                }
            }
            set most [expr {max($most, $used)}]
        }
        set pitch [[$tech findLayer $layer] getPitch]
        set tracks [expr {($y1 - $y0) / $pitch}]
        lappend fields [format "%4d / %4d (%3.0f%%)" $most $tracks [expr {100.0 * $most / $tracks}]]
    }
    set line [format "%-44s %7.1fu  %-22s %-22s" $name [um [expr {$y1 - $y0}]] {*}$fields]
    puts $file $line
    puts $line
}
close $file
