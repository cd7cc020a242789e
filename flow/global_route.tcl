source flow/common.tcl
source_settings floorplan clock_tree route
set corners $timing_corners
read_stage clock_tree
file mkdir $build/global_route
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $build/global_route/congestion.rpt

# no overflow is accepted here
route_globally -congestion_iterations 100 -congestion_report_file $build/global_route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures global_route func

write_stage global_route
