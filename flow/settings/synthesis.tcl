set top ranging_detector
set engines 2
set corner ss_100C_1v60
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# scan flops come in after the floorplan; enable flops would become slower sedfxtp twins
set dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}

# the collision window keeps its border and its hit outputs keep their names, for the rev B patch
set kept_modules {collision_window}
set kept_nets {u_back/u_tracker/early_hit*}

# constraints that synthesis alone reads, after the mode's
set synthesis_constraints {}
