# the compact derivative's placement: revision A's engine strips and tracker square overlapped here, where the
# grade's larger tracker reaches the strip, and the legaliser left 41 tracker cells out of their region; clear of
# the strips, the grade's datapaths packed to the density passed the adjusted met1 and met2 capacity by a track
# at a few gcells (engine 0's south-east corner, S0's north channel mouth). Without strips, at a density of 0.45,
# with a site either side of each cell and the swelling aimed at the 80% of the tracks that the global route
# leaves after its adjustment, the global route has no overflow.
set engine_guides {}
set place_density 0.45
set place_padding 1
set routability_target 0.8

# The grade's tracker with the rival power took its square's met2 a track over the adjusted capacity, so the
# square is drawn for a fill of 22% rather than 25%.
set tracker_fill 0.22
