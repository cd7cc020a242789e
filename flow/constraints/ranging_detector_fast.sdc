# the faster grade: clk at 102.4 MHz and s_axi_aclk at half of it; every other constraint, the port budgets in ns
# among them, is the base grade's
# s_axi_aclk takes exactly twice clk's rounded period (19.530 ns, within the 19.531 ns limit), because with
# 19.531 the timer finds no common edge of the two clocks and times every crossing over 1 ps
set ::grade_core_period 9.765
set ::grade_axi_period 19.530
source [file join [file dirname [info script]] ranging_detector.sdc]
