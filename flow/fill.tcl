source flow/common.tcl
source_settings route
read_stage antenna
file mkdir $build/fill

filler_placement $fill_cells
global_connect
check_placement -verbose
fail_on [llength [floating_supply_pins]] "supply pins on no net"

write_stage fill
