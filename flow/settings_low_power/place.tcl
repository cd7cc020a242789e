# the compact derivative's placement, as the faster grade takes it. With revision A's, the derivative's gate
# groups at the macro corners and its read data enables at the read faces took the global route over the adjusted
# capacity by a track at up to nine gcells, all at the mouths of the face channel between S0 and S1, where the
# faster grade had met the same overflow. Without engine strips, at a density of 0.45, with a site either side of
# each cell and the swelling aimed at 80% of the tracks, the faster grade routed there without overflow.
set engine_guides {}
set place_density 0.45
set place_padding 1
set routability_target 0.8

# the SRAM ports' clock gates and their enable logic stand in the face channel at the clock pin's end of each
# macro, 20 um from the side channel's mouth, placed after global placement so that the spare cells' cover
# reaches their registers
set macro_gates_placed 1
set macro_gate_inset 20.0
