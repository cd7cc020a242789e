source flow/common.tcl
source_settings floorplan place clock_tree spares
set corners $timing_corners
read_stage legal_place
file mkdir $build/clock_tree
read_constraints func
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
lassign $tie_padding tie left right
set_placement_padding -masters $tie -left $left -right $right

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

# each unit clock gate moves to the centre of its registers, so that its own tree starts among them
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm getInst] eq $inst ? [continue] : [pin_location $iterm]}
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    $inst setLocation $x $y
    lappend gates $inst
    puts [format "clock gate %-36s %4d registers, centre %.0f %.0f um" [$inst getName] [llength $loads] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# a derivative's SRAM port gates stand at their macros (common.tcl) and hang on the nearest node of the level
# that the settings name, one above the taps, so that delay cells can bring each pin to the registers' mean
set macro_gates {}
if {[info exists macro_gates_placed] && $macro_gates_placed} {
    set macro_gates [place_macro_gates $macro_gate_inset]
}

# clk's other sinks: registers and SRAM clock pins on the port's net
set clock_net [$block findNet $balanced_clock]
set sinks {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] in $gates} {
        lappend gate_pins $iterm
    } else {
        lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
}
# the SRAM port gates stand where their pins are, and the H-tree spans them as it spanned the pins
set extent $sinks
foreach iterm $gate_pins {
    if {[$iterm getInst] in $macro_gates} {
        lappend extent [list $iterm {*}[pin_location $iterm]]
    }
}
set xs [lsort -integer [lmap sink $extent {lindex $sink 1}]]
set ys [lsort -integer [lmap sink $extent {lindex $sink 2}]]
set region [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
puts [format "clock trunk: %d registers and SRAM pins of %s over %.0f to %.0f by %.0f to %.0f um" [llength $sinks] \
    $balanced_clock {*}[lmap value $region {expr {$value / double($dbu)}}]]

proc trunk_buffer {name input x y} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

# the port's net runs up from the south edge to the centre of the core through repeaters
set port_box [[$block findBTerm $balanced_clock] getBBox]
set x [$port_box xCenter]
set y [expr {[$port_box yMax] + round($clock_trunk_repeat_first * $dbu)}]
set centre_x [expr {([lindex $region 0] + [lindex $region 2]) / 2}]
set centre_y [expr {([lindex $region 1] + [lindex $region 3]) / 2}]
set net $clock_net
set length [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
set repeaters [expr {int(ceil(double($length) / ($clock_trunk_repeat * $dbu)))}]
for {set index 0} {$index < $repeaters} {incr index} {
    set along [expr {$length * $index / $repeaters}]
    set rise [expr {$centre_y - $y}]
    if {$along <= abs($rise)} {
        set point [list $x [expr {$y + ($rise < 0 ? -$along : $along)}]]
    } else {
        set run [expr {$along - abs($rise)}]
        set point [list [expr {$x + ($centre_x > $x ? $run : -$run)}] $centre_y]
    }
    set net [trunk_buffer clock_trunk_$index $net {*}$point]
}

# an H-tree over the sinks: each node drives the centres of the two halves of its region, split as the
# settings list; the last halves are the taps, each taking the sinks inside it. The gates hang on the
# nodes of the level that the settings name, since their own trees are deeper than a tap's.
proc split_region {box axis} {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
        set middle [expr {($x0 + $x1) / 2}]
        return [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    }
    set middle [expr {($y0 + $y1) / 2}]
    return [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
}
proc build_node {name input box splits level} {
    lassign $box x0 y0 x1 y1
    set net [trunk_buffer $name $input [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$level == $::clock_gate_level} {
        lappend ::gate_nodes [list $net $box]
    }
    # gates hung below the root take a buffer of their own beside the node, so that their wires do not slow
    # the H-tree
    if {[info exists ::clock_macro_gate_level] && $level == $::clock_macro_gate_level} {
        lappend ::macro_gate_nodes [list [trunk_buffer ${name}_macro $input [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $box]
    }
    if {![llength $splits]} {
        return [list [list $net $box]]
    }
    set taps {}
    set index 0
    foreach half [split_region $box [lindex $splits 0]] {
        lappend taps {*}[build_node ${name}_$index $net $half [lrange $splits 1 end] [expr {$level + 1}]]
        incr index
    }
    return $taps
}
proc nearest {nodes x y} {
    set best {}
    foreach node $nodes {
        lassign $node net box
        lassign $box x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return [lindex $best 0]
}
set gate_nodes {}
set macro_gate_nodes {}
set taps [build_node clock_root $net $region $clock_trunk_splits 0]
foreach sink $sinks {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect [nearest $taps $x $y]
}
foreach iterm $gate_pins {
    $iterm disconnect
    if {[$iterm getInst] in $macro_gates} {
        $iterm connect [nearest $macro_gate_nodes {*}[pin_location $iterm]]
    } else {
        $iterm connect [nearest $gate_nodes {*}[pin_location $iterm]]
    }
}
set tap_nets {}
foreach tap $taps {
    set net [lindex $tap 0]
    lappend tap_nets [$net getName]
    puts [format "clock tap %-24s %4d sinks" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
puts "clock trunk: $repeaters repeaters, [llength $taps] taps, gates on level $clock_gate_level"

# the leaf trees: below each tap, below each unit clock gate, and the register clock's whole tree
set gated_nets [lmap inst $gates {[[$inst findITerm GCLK] getNet] getName}]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -apply_ndr none -sink_clustering_size $clock_cluster_size \
    -clk_nets [concat $tap_nets $gated_nets [list $waiting_clock]] {*}[tree_options]
repair_clock_nets
detailed_placement

# port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# a leaf buffer whose registers lie along a face channel drives a long wire: the next larger buffer takes
# each leaf whose sinks see more than the slew aim at the slow corner
set larger [dict create]
foreach small [lrange $clock_buffers 0 end-1] big [lrange $clock_buffers 1 end] {
    dict set larger $small $big
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $larger $master] || [$inst getITerms] eq ""} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $clock_buffers} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst > $clock_leaf_slew} {
            replace_cell [get_cells [$inst getName]] [dict get $larger $master]
            incr changed
        }
    }
    incr upsized $changed
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}
puts "clock leaves: $upsized buffers upsized for a sink slew above $clock_leaf_slew ns"
detailed_placement
estimate_parasitics -placement

# the groups' trees differ in depth: delay cells ahead of a tap or a gate bring the mean late arrival of its
# sinks at the slow corner up to that of the latest group, one at a time while the gap shrinks
proc leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in [concat $::clock_buffers $::clock_trunk_buffer $::clock_delay_cell]} {
            lappend pins {*}[leaf_pins [[$inst findITerm X] getNet]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sta_pin [get_pins $pin]
        if {$::clock_balance_edge eq "late"} {
            set sum [expr {$sum + [pin_arrival $sta_pin max]}]
        } else {
            set sum [expr {$sum + ([pin_arrival $sta_pin min] + [pin_arrival $sta_pin max]) / 2}]
        }
    }
    expr {$sum / [llength $pins]}
}
# a gate on the other clock is balanced with that clock's tree, below
set balanced_gates [lmap iterm $gate_pins {$iterm getInst}]
set balanced_gate_nets [lmap inst $gates {expr {$inst in $balanced_gates ? [[[$inst findITerm GCLK] getNet] getName] : [continue]}}]
set groups {}
foreach name [concat $tap_nets $balanced_gate_nets] {
    set net [$block findNet $name]
    set pins [leaf_pins $net]
    if {[llength $pins]} {
        set head [[$net getFirstOutput] getInst]
        set input [expr {[$head findITerm A] ne "NULL" ? "A" : "CLK"}]
        lappend groups [list $head $input $pins]
    }
}
set latest 0.0
foreach group $groups {
    set latest [expr {max($latest, [mean_arrival [lindex $group 2]])}]
}
set delays 0
foreach group $groups {
    lassign $group head input pins
    set gap [expr {$latest - [mean_arrival $pins]}]
    set before $gap
    set index 0
    while {$gap > 0} {
        set net [[$head findITerm $input] getNet]
        set box [$head getBBox]
        set delay [insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$net getName]] \
            -load_pins [get_pins [$head getName]/$input] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name clock_delay_[$head getId]_$index -net_name clock_delay_[$head getId]_$index]
        estimate_parasitics -placement
        set next [expr {$latest - [mean_arrival $pins]}]
        if {abs($next) >= abs($gap)} {
            remove_buffers [list [get_full_name $delay]]
            estimate_parasitics -placement
            break
        }
        set gap $next
        incr index
        incr delays
    }
    puts [format "clock group %-36s %4d sinks, %.3f ns before the latest, %d delay cells, now %.3f ns" \
        [$head getName] [llength $pins] $before $index $gap]
}
puts [format "clock balance: latest group mean %.3f ns, %d delay cells ahead of taps and gates" $latest $delays]
detailed_placement
estimate_parasitics -placement

# a drop-in keeps the insertion delay of the layout that it replaces: delay cells ahead of the root bring the
# latest group's mean arrival up to the settings' target, one at a time while the gap shrinks
if {[info exists clock_latest_target]} {
    set root [$block findInst clock_root]
    set box [$root getBBox]
    set pins [lindex [lindex $groups 0] 2]
    foreach group $groups {
        if {[mean_arrival [lindex $group 2]] > [mean_arrival $pins]} {
            set pins [lindex $group 2]
        }
    }
    set gap [expr {$clock_latest_target - [mean_arrival $pins]}]
    set added 0
    while {$gap > 0} {
        set net [[$root findITerm A] getNet]
        set delay [insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$net getName]] \
            -load_pins [get_pins clock_root/A] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name clock_root_delay_$added -net_name clock_root_delay_$added]
        estimate_parasitics -placement
        set next [expr {$clock_latest_target - [mean_arrival $pins]}]
        if {abs($next) >= abs($gap)} {
            remove_buffers [list [get_full_name $delay]]
            estimate_parasitics -placement
            break
        }
        set gap $next
        incr added
    }
    puts [format "clock balance: %d delay cells ahead of the root, latest group mean %.3f ns against a target of %.3f ns" \
        $added [expr {$clock_latest_target - $gap}] $clock_latest_target]
    detailed_placement
    estimate_parasitics -placement
}

# s_axi_aclk's tree is far shallower than clk's, and the two are timed together: buffers at its root delay it
# until their mean arrivals differ least over both corners
proc arrival_gap {} {
    set worst 0.0
    foreach name $::corners {
        set gap [expr {[mean_clock_arrival $::balanced_clock $name] - [mean_clock_arrival $::waiting_clock $name]}]
        if {abs($gap) > abs($worst)} {
            set worst $gap
        }
    }
    return $worst
}
set port [get_ports $waiting_clock]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm $waiting_clock] getBBox]
set location [list [expr {double([$port_box xCenter]) / $dbu}] [expr {double([$port_box yCenter]) / $dbu + 5.0}]]
set gap [arrival_gap]
set added 0
while {$gap > 0} {
    set net [get_nets -of_objects $port]
    set delay [insert_buffer -buffer_cell $clock_delay_cell -net $net -location $location \
        -buffer_name ${waiting_clock}_delay -net_name ${waiting_clock}_delay]
    estimate_parasitics -placement
    set next [arrival_gap]
    if {abs($next) >= abs($gap)} {
        remove_buffers [list [get_full_name $delay]]
        estimate_parasitics -placement
        break
    }
    set gap $next
    incr added
}
puts [format "clock balance: %d buffers at the root of %s, mean arrivals %s" $added $waiting_clock \
    [join [lmap name $corners { format "%s %.3f / %.3f" $name [mean_clock_arrival $balanced_clock $name] \
        [mean_clock_arrival $waiting_clock $name] }] ", "]]
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/clock_tree/latency.rpt
report_clock_skew -include_internal_latency >> $build/clock_tree/latency.rpt

# spare flops are held against sizing once the tree has taken them as sinks; held earlier, they stop the tree
set held 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "clock tree: $held spare flops held"

# setup, then hold with a margin at the fast corner
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_figures clock_tree func

# shift paths (scan_en high) get their own hold repair
read_shift_constraints
repair_limits
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures clock_tree shift

global_connect
fail_on [llength [floating_supply_pins]] "supply pins on no net"
write_stage clock_tree
