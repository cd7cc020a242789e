source flow/common.tcl
read_stage $::env(EQUIV_STAGE)
set block [ord::get_db_block]

# the scan outputs go, since the RTL ties them low
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_*} $::env(EQUIV_NETLIST)
