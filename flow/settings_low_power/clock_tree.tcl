# the SRAM ports' clock gates stand at their macros, inset from the side channel's mouth, and hang on the level
# above the taps; at the taps, their pins came 0.1 to 0.47 ns after the registers' mean
set clock_macro_gates 1
set clock_macro_gate_level 2
set clock_macro_gate_inset 20.0

# delay cells ahead of the root raise the latest group's mean arrival here to the target, so that both clocks'
# routed mean insertion stays near revision A's (5.008 ns for clk at ss). Revision A's routed mean lies 1.705 ns
# above its 3.303 ns here, the derivative's 1.384 ns above, so the target is 3.303 + 0.25 ns.
set clock_latest_target 3.55
