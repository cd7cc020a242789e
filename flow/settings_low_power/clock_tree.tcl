# the SRAM ports' clock gates hang on the level above the taps; at the taps, their pins came 0.1 to 0.47 ns after
# the registers' mean
set clock_macro_gate_level 2

# delay cells ahead of the root raise the latest group's mean arrival here to the target, so that both clocks'
# routed mean insertion stays near revision A's (4.523 ns for clk and 4.711 ns for s_axi_aclk at ss). The
# derivative's routed means lie 1.345 ns (clk) and 1.699 ns (s_axi_aclk) above the target, so 3.10 ns puts
# both within 0.09 ns of revision A's.
set clock_latest_target 3.10
