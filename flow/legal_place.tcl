source flow/common.tcl
source_settings floorplan place
read_stage scan_stitch
read_constraints func
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# every load of a tie cell gets a tie of its own beside it, so that no constant net crosses the die
lassign $tie_padding tie left right
foreach output {LO HI} {
    repair_tie_fanout -separation $tie_separation [get_lib_pins */$tie/$output]
}

# a buffer at every port; the scan inputs, which the functional constraints hold, get theirs by hand
buffer_ports -inputs -outputs
foreach port [get_ports {scan_in* scan_en scan_mode}] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match {*__buf_*} [get_property [[lindex $loads 0] instance] ref_name]]} {
        continue
    }
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name ${name}_input \
        -net_name ${name}_buffered
}

# slew, load and fanout, with the trees of scan_en and scan_mode
estimate_parasitics -placement
repair_limits
free_scan_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# conb_1 beside some cells breaks rule npc.2, so it keeps a site free on either side
set_placement_padding -masters $tie -left $left -right $right
detailed_placement

# buffer_ports leaves out an input whose one load is already a buffer, wherever global placement's repair put it,
# and a timing model shows such a long port net as a single pin capacitance. These inputs get a buffer beside
# the pin once the rest is legal, because legalizing the whole placement again moves the clock tree's sinks,
# which can add a level to a tap's tree.
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set added 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk s_axi_aclk}} {
        continue
    }
    set pin [[$block findBTerm $name] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach 0
    foreach load [[[$block findBTerm $name] getNet] getITerms] {
        lassign [[$load getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach <= $port_buffer_reach * $micron} {
        continue
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($micron)}]
    puts [format "port buffer at %s, whose loads reach %.1f um" $name [expr {$reach / double($micron)}]]
    set name [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name ${name}_input \
        -net_name ${name}_buffered -location [list $x $y]
    incr added
}
if {$added} {
    detailed_placement
}

check_placement -verbose

# supply pins of the cells added since the grid
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
fail_on [llength $floating] "supply pins on no net: [lrange $floating 0 9]"
foreach name {VDD VSS} {
    check_power_grid -net $name
}

write_stage legal_place
