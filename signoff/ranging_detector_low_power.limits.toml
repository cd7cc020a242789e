kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk", "s_axi_aclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_report_latency"
max = 7200

[[goal]]
figure = "die_area_um2"
max = 6300000

[[goal]]
figure = "liberty_power_mw"
value = "power_mw - 51.0"
max = 54.3
