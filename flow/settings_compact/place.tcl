# no engine guides: in a centre of 664 um the placer keeps every other cell out of a guide, and the datapaths
# packed against a guide's edge passed the adjusted met2 capacity there; the engines settle beside their banks
set engine_guides {}

# tracker region above P3, between the profile banks' read faces and clear of the engines
set tracker_site {u_prof_bank3 north}

# the narrower centre packs the estimator's and the power pass's datapaths to the target density, where their met2
# use passed the adjusted capacity by a track or two at a few gcells at 0.5
set place_density 0.45

# the few gcells left over the adjusted met2 capacity lie in datapaths packed to the density, a track each: their
# pins are spread by a site either side in the second global placement, and its swelling of cells aims at 80% of
# the tracks, the capacity that the global route leaves after its 20% adjustment of met1 and met2
set place_padding 1
set routability_target 0.8
