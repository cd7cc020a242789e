include = "signoff/ranging_detector.limits.toml"
design = "designs/ranging_detector_revb.json"
related_clocks = [["clk", "s_axi_aclk"]]
# the flat layout with nine SRAMs takes its tools past their default time-outs
patience = 2

[files]
synth = "build/eco/synthesis/ranging_detector.v"
def = "build/eco/final/ranging_detector.def"
gds = "build/eco/final/ranging_detector.gds"

# the ECO on revision A's routed database changes the logic and the netlist, so only these are held
[frozen]
start = "build/flow/final/ranging_detector.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_axi.ctrl_wrap$_DFFE_PP_",
  "back_wrap$_DFF_P__8450", "front_wrap$_DFF_P__8451",
  "rebuffer7195", "u_axi._0729_", "u_axi._0734_", "u_axi._0742_", "u_axi._0743_", "u_axi._0745_",
  "u_axi._0747_", "u_axi._0750_", "u_axi._0752_", "u_axi._0753_", "u_axi._0754_", "u_axi._0755_",
]
reason = "CTRL.WRAP is the one new flop, a new sink on an existing s_axi_aclk leaf; the tie cells held the wrap registers' inputs at 0 in revision A, and the other gates formed the old read-back of CTRL bit 1, which no longer drive anything"

[[mode]]
name = "func"
sdc = ["flow/constraints/ranging_detector.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ranging_detector.sdc"]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface page's register section states"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] are ignored and no register has a bit above 26, as the interface page states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset enters its domain through a two-stage synchronizer that asserts and releases it (specification, Clocks and resets)"

# the layout was made with copies of the kit's LEFs whose input pins carry an antenna gate area (flow/Makefile)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAMs' Liberty limits the slew on address and mask pins to 0.04 ns, which no cell of the kit meets; the constraints' 1.0 ns limit holds these pins"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; functional mode holds scan_en and scan_mode low"
