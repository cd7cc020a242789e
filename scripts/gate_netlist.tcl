source flow/common.tcl
read_db $build/final/$top.odb

# logic cells only, for simulation
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} \
    $::env(GATE_NETLIST)
