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
