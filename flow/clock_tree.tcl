source flow/common.tcl
source_settings floorplan place clock_tree
set corners $timing_corners
read_stage legal_place
file mkdir $build/clock_tree
read_constraints func
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
lassign $tie_padding tie left right
set_placement_padding -masters $tie -left $left -right $right

# trees for clk and s_axi_aclk, the SRAM clock pins among their sinks; the slew at the registers is held
# to about 150 ps at the typical corner
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_size $clock_cluster_size {*}[tree_options]
repair_clock_nets
detailed_placement

# port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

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
