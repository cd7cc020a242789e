# global placement
# The density, the site kept free either side of each cell and the swelling aimed at 80% of the tracks (what the
# global route leaves after its 20% adjustment of met1 and met2) are those under which the faster grade and the
# low-power derivative route revision A's outline clean. With the engine strips at a density of 0.5, every
# layout of the tracker with the rival power overflowed the adjusted met2 capacity by a track or more, at the
# mouth of the face channel between S0 and S1 or in the centre.
set place_density 0.45
set place_seed 1
set place_padding 1
set routability_target 0.8

# repair and legalisation
set slew_margin 20
set cap_margin 20
set repair_max_slew 0.75
set tie_padding {sky130_fd_sc_hd__conb_1 1 1}
set tie_separation 2.0

# engine guides: none, the engines settle beside their banks (a strip took engine 0's datapath to the side
# channel's mouth)
set engine_guides {}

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
