source flow/common.tcl
source_settings floorplan clock_tree route
read_stage detailed_route
file mkdir $build/antenna
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

# diodes and reroutes until the check is clean, a few rounds at most
set round 0
set violations [check_antennas -report_file $build/antenna/check.$round.rpt]
while {$violations > 0 && $round < $antenna_rounds} {
    incr round
    puts "antenna round $round: $violations violations"
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build/antenna/drc.$round.rpt -verbose 1
    set violations [check_antennas -report_file $build/antenna/check.$round.rpt]
}
puts "antenna: $violations violations after $round rounds"
global_connect

write_stage antenna
