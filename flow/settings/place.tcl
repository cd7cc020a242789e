# global placement
set place_density 0.5
set place_seed 1
# sites kept free either side of each cell in the second global placement, and the routing demand over capacity
# that its swelling of cells aims at (empty for the placer's own)
set place_padding 0
set routability_target {}

# repair and legalisation
set slew_margin 20
set cap_margin 20
set repair_max_slew 0.75
set tie_padding {sky130_fd_sc_hd__conb_1 1 1}
set tie_separation 2.0

# engine guides: each engine is kept in a strip beside its column of banks
set engine_guides {
    {u_engine0 west {u_sum_bank0 u_sum_bank1 u_prof_bank0 u_prof_bank1}}
    {g_engine1.u_engine1 east {u_sum_bank2 u_sum_bank3 u_prof_bank2 u_prof_bank3}}
}
set engine_guide_width 360.0

# tracker region, where the cell density stays low
set tracker_module u_back.u_tracker
set tracker_fill 0.25
set tracker_max_density 0.35
set tracker_site {}

# ports
set port_buffer sky130_fd_sc_hd__buf_2
# an input whose loads lie farther from its pin gets a buffer of its own; the port buffers lie within 31 um,
# across the west edge's 25.3 um side channel
set port_buffer_reach 60.0
