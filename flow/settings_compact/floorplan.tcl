# outline: below the aspect limit, so that the centre, where the global route is tightest, is wider and the
# face channels, which use under half their tracks, are lower
set utilization 0.55
set aspect_ratio 1.15

# macros: the preamble memory leaves the west column for the centre's south-west, so each column holds four
# banks; the east column's channels are the narrowest, under the keep-out
set west_column {u_sum_bank0 u_sum_bank1 u_prof_bank0 u_prof_bank1}
set west_face_channel 138.0
set east_face_channel 58.0
set centre_macros {u_preamble}
set centre_orientation R0
set centre_face_channel 148.0
# the preamble memory's port 0 pins face west, low, level with S0's, so the channel between them is wider, and
# the one beside its port 1 pins, where the centre's south-north wires pass its north-east corner, too
set centre_west_channel 50.6
set centre_east_channel 40.0

# pins: the demapper enters between S0 and S1, level with the correlator above the preamble memory
set west_pin_channel {u_sum_bank0 u_sum_bank1}

# the east channels keep rows only in a band at each read face, the rest held free for the banks' wires; the
# west channels, twice as wide, stay open, and the demapper's input registers stand in the one its pins enter
set west_channel_band 0.0
set east_channel_band 11.0
