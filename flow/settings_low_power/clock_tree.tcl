# the SRAM ports' clock gates hang on the level above the taps; at the taps, their pins came 0.1 to 0.47 ns after
# the registers' mean
set clock_macro_gate_level 2

# delay cells ahead of the root raise the latest group's mean arrival here to the target, so that both clocks'
# routed mean insertion stays near revision A's (5.008 ns for clk and 5.037 ns for s_axi_aclk at ss). Revision
# A's routed clk mean lies 1.705 ns above its 3.303 ns here, the derivative's 1.54 ns above, and its s_axi_aclk
# mean 0.19 ns above its clk mean, so the target is 3.45 ns.
set clock_latest_target 3.45
