source flow/common.tcl
source_settings floorplan place
read_stage scan_swap
read_constraints func
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc module_cells {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $name.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no cell in $name"
    }
    return $found
}

proc macro_box {name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro in $name"
}

# cells of a module kept inside a box; other cells may share it
proc guide {name box} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set cells [module_cells $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "guide %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $cells] {*}$box]
}

# engines beside their banks, the strip starting at the side channel
foreach entry $engine_guides {
    lassign $entry name side banks
    set y0 1e9
    set y1 -1e9
    foreach bank $banks {
        set box [macro_box $bank]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
        set face [um [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]]
    }
    if {$side eq "west"} {
        set x0 [expr {$face + $side_channel}]
        set x1 [expr {$x0 + $engine_guide_width}]
    } else {
        set x1 [expr {$face - $side_channel}]
        set x0 [expr {$x1 - $engine_guide_width}]
    }
    guide $name [list $x0 $y0 $x1 $y1]
}

# a first placement finds where the tracker settles
global_placement -timing_driven -density $place_density -random_seed $place_seed
set x 0.0
set y 0.0
set area 0.0
set cells [module_cells $tracker_module]
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + [um [$box xCenter]]}]
    set y [expr {$y + [um [$box yCenter]]}]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set x [expr {$x / [llength $cells]}]
set y [expr {$y / [llength $cells]}]

# the tracker in a square around that place, at low density, which leaves room for the rev B window logic; the
# square stays between the columns' side channels, where no macro takes its rows
set side [expr {sqrt($area / $tracker_fill)}]
set core [$block getCoreArea]
set centre_x0 [tcl::mathfunc::max {*}[lmap bank $west_column {um [[macro_box $bank] xMax]}]]
set centre_x1 [tcl::mathfunc::min {*}[lmap bank $east_column {um [[macro_box $bank] xMin]}]]
set x0 [expr {max($centre_x0 + $side_channel, $x - $side / 2)}]
set x0 [expr {min($x0, $centre_x1 - $side_channel - $side)}]
set y0 [expr {max([um [$core yMin]], $y - $side / 2)}]

# a narrow centre has no room beside the engines' strips, so the square goes above a bank's read face, a face
# channel up and against the centre's east side, short of the keep-out
if {[llength $tracker_site]} {
    lassign $tracker_site bank face
    set box [macro_box $bank]
    set channel [expr {$bank in $east_column ? $east_face_channel : $west_face_channel}]
    set y0 [expr {[um [$box yMax]] + $channel}]
    set x1 [expr {$centre_x1 - $side_channel}]
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {![$blockage isSoft] && [$keepout xMax] >= [$core xMax] && [$keepout yMax] >= [$core yMax]} {
            set x1 [expr {min($x1, [um [$keepout xMin]])}]
        }
    }
    set x0 [expr {$x1 - $side}]
}
set x1 [expr {$x0 + $side}]
set y1 [expr {$y0 + $side}]
guide $tracker_module [list $x0 $y0 $x1 $y1]
set density_cap [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {round(100 * $tracker_max_density)}]]
puts [format "tracker: %.0f um2 of cells, region %.1f um square" $area $side]

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}
set options {}
if {$place_padding > 0} {
    lappend options -pad_left $place_padding -pad_right $place_padding
}
if {$routability_target ne ""} {
    lappend options -routability_target_rc_metric $routability_target
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed {*}$options

# the legaliser takes a partial blockage for a full one, so the cap goes once the cells have settled; the
# region keeps the tracker where it is
odb::dbBlockage_destroy $density_cap

# a derivative's SRAM port gates take their places at the macros ahead of the spare cells' cover, which must
# reach their enable registers
if {[info exists macro_gates_placed] && $macro_gates_placed} {
    place_macro_gates $macro_gate_inset
}

write_stage global_place
