source flow/common.tcl
source_settings floorplan grid

read_libraries
read_verilog $build/synthesis/$top.v
link_design $top
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# macros by master and instance name
proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] in $::macro_masters
            && [regexp "^[string map {. \\.} $name]\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances of $::macro_masters"
    }
    return [lindex $found 0]
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
set planned [expr {[llength $west_column] + [llength $east_column] + [llength $centre_macros]}]
if {$macro_count != $planned} {
    error "the netlist has $macro_count macros, the floorplan places $planned"
}

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.46
set row_height 2.72
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area * $aspect_ratio)}]

# the west column sets the least height: its macros and a face channel below, between and above them
set column_height $west_face_channel
foreach name $west_column {
    set master [[find_macro $name] getMaster]
    set column_height [expr {$column_height + [um [$master getHeight]] + $west_face_channel}]
}
set column_height [expr {$column_height + $column_spare_rows * $row_height}]
if {$core_height < $column_height} {
    set core_height $column_height
}
# rows first, then the width, so that rounding never takes the aspect past its limit
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]
set core_width [expr {max($core_area / $core_height, $core_height / [lindex $aspect_ratio_range 1])}]
set core_width [expr {ceil($core_width / $site_width - 1e-9) * $site_width}]
# a drop-in takes another layout's core as it is, whatever its own cells would give
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $side_channel}]
set die_height [expr {$core_height + 2 * $edge_margin}]
set core_x0 $side_channel
set core_y0 $edge_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (aspect %.3f), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_height / $core_width}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# keep-out in the north-east corner; its edges lie midway between straps, so that none is cut to a sliver
set strap_pitch_x [lindex $strap_pitch 0]
set strap_pitch_y [lindex $strap_pitch 1]
set keepout_x0 [expr {$core_x1 - [um [[[find_macro [lindex $east_column 0]] getMaster] getWidth]] - $side_channel}]
set keepout_x0 [expr {$core_x0 + floor(($keepout_x0 - $core_x0) / $strap_pitch_x) * $strap_pitch_x}]
set keepout_height [expr {$keepout_share * $die_width * $die_height / ($die_width - $keepout_x0)}]
set keepout_y0 [expr {$core_y0 + round(($die_height - $keepout_height - $core_y0) / $strap_pitch_y) * $strap_pitch_y}]
set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]
puts [format "keep-out: %.2f %.2f %.2f %.2f, %.1f%% of the outline" {*}$keepout \
    [expr {100 * ($die_width - $keepout_x0) * ($die_height - $keepout_y0) / ($die_width * $die_height)}]]
create_blockage -region $keepout
foreach layer $keepout_layers {
    create_obstruction -region $keepout -layer $layer
}
foreach row [$block getRows] {
    set box [$row getBBox]
    # rows stop short of the keep-out, whose obstructions would cut their rails
    if {[um [$box yMax]] < $keepout_y0 - $row_height / 2 || [um [$box xMax]] <= $keepout_x0} {
        continue
    }
    lassign [$row getOrigin] x y
    set sites [expr {int(floor(($keepout_x0 - $row_gap - [um $x]) / $site_width))}]
    set name [$row getName]
    set site_master [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_master $x $y $orient HORIZONTAL $sites $spacing
    }
}

# macro rows: each top edge close to a grid line, on the placement grid, with a face channel either side
proc top_offset {y height} {
    set top [expr {$y + $height}]
    expr {$top - floor(($top - $::macro_top_offset + $::macro_grid / 2) / $::macro_grid) * $::macro_grid - $::macro_top_offset}
}
proc better {path other} {
    lassign $path worst sum
    lassign $other other_worst other_sum
    expr {$worst < $other_worst - 1e-9 || (abs($worst - $other_worst) < 1e-9 && $sum < $other_sum)}
}
proc place_column {names side top_limit face_channel} {
    global core_x0 core_x1 core_y0 row_height
    set macros {}
    foreach name $names {
        set inst [find_macro $name]
        lappend macros [list $inst [um [[$inst getMaster] getWidth]] [um [[$inst getMaster] getHeight]]]
    }

    # rows each macro can take, with every face channel kept
    set low [expr {$core_y0 + $face_channel}]
    set high [expr {$top_limit - $face_channel}]
    foreach macro $macros {
        set high [expr {$high - [lindex $macro 2] - $face_channel}]
    }
    set high [expr {$high + $face_channel}]
    set choices {}
    foreach macro $macros {
        lassign $macro inst width height
        set rows {}
        for {set y [expr {$core_y0 + ceil(($low - $core_y0) / $row_height - 1e-6) * $row_height}]} {$y <= $high + 1e-6} \
            {set y [expr {$y + $row_height}]} {
            lappend rows $y
        }
        if {![llength $rows]} {
            error "column $names: no room for [$inst getName] with $face_channel um channels"
        }
        lappend choices $rows
        set low [expr {$low + $height + $face_channel}]
        set high [expr {$high + $height + $face_channel}]
    }

    # the rows whose worst top offset is least, then the sum of offsets
    set best [dict create]
    foreach y [lindex $choices 0] {
        set offset [expr {abs([top_offset $y [lindex $macros 0 2]])}]
        dict set best $y [list $offset $offset [list $y]]
    }
    for {set index 1} {$index < [llength $macros]} {incr index} {
        set below_height [lindex $macros [expr {$index - 1}] 2]
        set height [lindex $macros $index 2]
        set next [dict create]
        foreach y [lindex $choices $index] {
            set offset [expr {abs([top_offset $y $height])}]
            dict for {below path} $best {
                if {$y < $below + $below_height + $face_channel - 1e-6} {
                    continue
                }
                lassign $path worst sum rows
                set candidate [list [expr {max($worst, $offset)}] [expr {$sum + $offset}] [concat $rows [list $y]]]
                if {![dict exists $next $y] || [better $candidate [dict get $next $y]]} {
                    dict set next $y $candidate
                }
            }
        }
        set best $next
    }
    set chosen {}
    dict for {y path} $best {
        if {$chosen eq "" || [better $path $chosen]} {
            set chosen $path
        }
    }

    set placed {}
    foreach macro $macros y [lindex $chosen 2] {
        lassign $macro inst width height
        set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
        set orient [expr {$side eq "west" ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed [list $inst $x $y $width $height]
    }
    return $placed
}

# the side faces with the port 0 controls face the core, the data faces stay north and south
set west [place_column $west_column west $core_y1 $west_face_channel]
set east [place_column $east_column east $keepout_y0 $east_face_channel]

# centre macros: beyond the west column's side channel and one of their own, the lowest row above the south
# channel whose top edge lies within tolerance of a grid line
set centre {}
set centre_x [expr {$core_x0 + [tcl::mathfunc::max {*}[lmap macro $west {lindex $macro 3}]] + $side_channel \
    + $centre_west_channel}]
foreach name $centre_macros {
    set inst [find_macro $name]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {$core_y0 + ceil($centre_face_channel / $row_height - 1e-6) * $row_height}]
    while {abs([top_offset $y $height]) > $macro_top_tolerance} {
        set y [expr {$y + $row_height}]
    }
    set x [expr {$core_x0 + ceil(($centre_x - $core_x0) / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $centre_orientation -exact
    $inst setPlacementStatus FIRM
    lappend centre [list $inst $x $y $width $height]
    set centre_x [expr {$x + $width + $centre_east_channel + $centre_west_channel}]
}

# side channels, and soft blockages at the channel mouths
foreach column [list $west $east] side {east west} {
    set mouths {}
    set previous_top $core_y0
    foreach macro $column {
        lassign $macro inst x y width height
        if {$side eq "east"} {
            set face [expr {$x + $width}]
            create_blockage -region [list $face $y [expr {$face + $side_channel}] [expr {$y + $height}]]
        } else {
            set face $x
            create_blockage -region [list [expr {$face - $side_channel}] $y $face [expr {$y + $height}]]
        }
        lappend mouths [list $previous_top $y $face]
        set previous_top [expr {$y + $height}]
    }
    set column_top [expr {$side eq "east" ? $core_y1 : $keepout_y0}]
    lappend mouths [list $previous_top $column_top $face]
    foreach mouth $mouths {
        lassign $mouth y0 y1 face
        if {$side eq "east"} {
            set reach [expr {$face + $side_channel}]
            create_blockage -soft -region [list [expr {$reach - $mouth_depth}] $y0 $reach $y1]
        } else {
            set reach [expr {$face - $side_channel}]
            create_blockage -soft -region [list $reach $y0 [expr {$reach + $mouth_depth}] $y1]
        }
    }
}

# a narrow channel keeps rows only in a band at each read face, the north one, so that the placer cannot spread
# other logic into it and crowd its mouth; the other rows stop at the column's side channel, and a band of 0
# leaves the channel open
proc cut_rows {x0 x1 y0 y1} {
    global block site_width dbu
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMax]] <= $y0 + 1e-6 || [um [$box yMin]] >= $y1 - 1e-6 || [um [$box xMax]] <= $x0
            || [um [$box xMin]] >= $x1} {
            continue
        }
        lassign [$row getOrigin] origin_x origin_y
        set start [um $origin_x]
        set end [um [$box xMax]]
        set name [$row getName]
        set site_master [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        set left [expr {int(floor(($x0 - $start) / $site_width + 1e-6))}]
        if {$left > 0} {
            odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $left $spacing
        }
        set skip [expr {int(ceil(($x1 - $start) / $site_width - 1e-6))}]
        set right [expr {int(round(($end - $start) / $site_width)) - $skip}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site_master [expr {$origin_x + round($skip * $site_width * $dbu)}] \
                $origin_y $orient HORIZONTAL $right $spacing
        }
    }
}
foreach column [list $west $east] band [list $west_channel_band $east_channel_band] side {west east} {
    if {$band <= 0} {
        continue
    }
    if {$side eq "west"} {
        set x0 $core_x0
        set x1 [expr {[tcl::mathfunc::max {*}[lmap macro $column {expr {[lindex $macro 1] + [lindex $macro 3]}}]] + $side_channel}]
    } else {
        set x0 [expr {[tcl::mathfunc::min {*}[lmap macro $column {lindex $macro 1}]] - $side_channel}]
        set x1 $core_x1
    }
    set previous_top $core_y0
    foreach macro $column {
        lassign $macro inst x y width height
        cut_rows $x0 $x1 $previous_top $y
        set previous_top [expr {$y + $height + $band}]
    }
    cut_rows $x0 $x1 $previous_top [expr {$side eq "east" ? $keepout_y0 : $core_y1}]
}

# no rows under a centre macro or in its side channels
foreach macro $centre {
    lassign $macro inst x y width height
    cut_rows [expr {$x - $centre_west_channel}] [expr {$x + $width + $centre_east_channel}] $y [expr {$y + $height}]
}

# legality of the macros
set boxes {}
foreach macro [concat $west $east $centre] {
    lassign $macro inst
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        error "[$inst getName] lies outside the core: $corners"
    }
    if {$x1 > $keepout_x0 && $y1 > $keepout_y0} {
        error "[$inst getName] reaches into the keep-out"
    }
    foreach other $boxes {
        lassign $other name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            error "[$inst getName] overlaps $name"
        }
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {abs([top_offset $y0 [expr {$y1 - $y0}]]) > $macro_top_tolerance + 1e-6} {
        error "[$inst getName] has its top edge [format %+.2f [top_offset $y0 [expr {$y1 - $y0}]]] um off its grid line"
    }
    lappend boxes [concat [list [$inst getName]] $corners]
    puts [format "macro %-24s %-4s x %8.2f y %8.2f top offset %+.2f" [$inst getName] [$inst getOrient] \
        $x0 $y0 [top_offset $y0 [expr {$y1 - $y0}]]]
}

# taps; rows end at the side channels, and one row short of the data faces, so that no rail touches a macro
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $side_channel -halo_width_y $row_gap

# pins
# the demapper's pins enter the west edge at the face channel between two macros of the west column
lassign $west_pin_channel below above
set channel_bottom [um [[[find_macro $below] getBBox] yMax]]
set channel_top [um [[[find_macro $above] getBBox] yMin]]
set west_names {}
set south_names {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set matched 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {$matched} {
        lappend west_names $name
    } else {
        lappend south_names $name
    }
}
set west_inner [expr {[um [[[find_macro [lindex $west_column 1]] getBBox] xMax]] + $side_channel}]
set east_inner [expr {[um [[[find_macro [lindex $east_column 0]] getBBox] xMin]] - $side_channel}]
if {[info exists ::env(FLOW_PINS)] && $::env(FLOW_PINS) ne ""} {
    # a drop-in takes every pin's layer and box from the floorplan of the layout that it replaces
    set file [open $::env(FLOW_PINS)]
    set text [read $file]
    close $file
    regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> section
    set copied 0
    foreach entry [split $section ";"] {
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} \
                 $entry -> name layer x0 y0 x1 y1 x y]} {
            continue
        }
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            error "pin $name of $::env(FLOW_PINS) is not a port of the netlist"
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "$copied pins copied from $::env(FLOW_PINS), the netlist has [llength [$block getBTerms]] ports"
    }
    puts "pins: $copied copied from $::env(FLOW_PINS)"
} else {
    set_io_pin_constraint -pin_names $west_names \
        -region left:[expr {$channel_bottom + $pin_margin}]-[expr {$channel_top - $pin_margin}]
    set_io_pin_constraint -pin_names $south_names -region bottom:$west_inner-$east_inner
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
set_routing_layers -signal $signal_layers

write_stage floorplan
