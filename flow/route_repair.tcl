source flow/common.tcl
source_settings floorplan place clock_tree route
set corners $timing_corners
read_stage global_route
file mkdir $build/route_repair
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign $tie_padding tie left right
set_placement_padding -masters $tie -left $left -right $right

# slew and load, then timing, on global routes, rerouting what they touched
route_globally -congestion_iterations 100
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits
free_scan_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints func
repair_limits
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_shift_constraints
repair_limits
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# hold buffers can sit far from their loads: slew once more, then hold again on what that changed
free_scan_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_func_constraints
repair_limits
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
read_shift_constraints
repair_limits
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# a weak cell drives a long wire slowly, and the estimates read long wires light: where a delay cell or a cell
# of the smallest drive feeds an SRAM input from afar (a clkbuf_1 of hold repair 255 um from an address pin
# read 1.27 ns after routing), a buffer goes beside the pin
set block [ord::get_db_block]
set reach [expr {round($weak_cell_reach * [$block getDbUnitsPerMicron])}]
set near_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set master [[[$other getInst] getMaster] getName]
            if {![$other isOutputSignal] || ![llength [lmap pattern $weak_cells { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            lassign [[$other getInst] getLocation] cell_x cell_y
            if {!$found || abs($pin_x - $cell_x) + abs($pin_y - $cell_y) <= $reach} {
                continue
            }
            set name [$inst getName]_[[$iterm getMTerm] getName]
            set name [string map {[ _ ] {} . _} $name]
            insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -location [list [expr {double($pin_x) / [$block getDbUnitsPerMicron]}] \
                    [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]] \
                -buffer_name ${name}_near -net_name ${name}_near
            incr near_pins
        }
    }
}
puts "route repair: $near_pins SRAM pins get a buffer beside them"
detailed_placement
global_route -end_incremental

# the whole route again, since the incremental one can leave a little overflow
file delete -force $build/route_repair/congestion.rpt
route_globally -congestion_iterations 100 -congestion_report_file $build/route_repair/congestion.rpt

# antennas on the global routes, with a margin below the rules
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
fail_on [llength [floating_supply_pins]] "supply pins on no net"

read_shift_constraints
estimate_parasitics -global_routing
report_figures route_repair shift
read_func_constraints
estimate_parasitics -global_routing
report_figures route_repair func

write_stage route_repair
