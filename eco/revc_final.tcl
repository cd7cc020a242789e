source flow/common.tcl
read_libraries
read_def $::env(REVC_DEF)
set block [ord::get_db_block]
set out $build/final
if {[info exists ::env(FINAL_OUT)]} {
    set out $::env(FINAL_OUT)
}
set name "revision C"
if {[info exists ::env(FINAL_NAME)]} {
    set name $::env(FINAL_NAME)
}
file mkdir $out

# the spliced layout as it stands: no cell added, removed, resized or moved, every pin on a net
fail_on [llength [floating_supply_pins]] "supply pins on no net"
drt::check_drc -output_file $out/drc.rpt
fail_on [report_count $out/drc.rpt] "routing violations in the spliced layout"
set antennas [check_antennas -report_file $out/antenna.rpt]
fail_on $antennas "antenna violations in the spliced layout"

write_db $out/$top.odb
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} $out/$top.v
puts "$name: [llength [$block getInsts]] instances, [llength [$block getNets]] nets written"
