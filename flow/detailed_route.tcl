source flow/common.tcl
source_settings floorplan clock_tree route
read_stage route_repair
file mkdir $build/detailed_route
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/detailed_route/drc.rpt -verbose 1
drt::check_drc -output_file $build/detailed_route/check.rpt
puts "detailed route: [report_count $build/detailed_route/check.rpt] violations"

write_stage detailed_route
