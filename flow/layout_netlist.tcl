source flow/common.tcl
read_libraries
read_def $::env(EQUIV_DEF)

# written as the netlist of a revision's proof, without the scan outputs and the tap cells
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_*} $::env(EQUIV_NETLIST)
