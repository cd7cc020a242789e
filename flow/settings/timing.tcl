set report_paths 20
set tracker_cells {u_back.u_tracker.*}
set tracker_margin 1.0
set tap_cells sky130_fd_sc_hd__tapvpwrvgnd_*
