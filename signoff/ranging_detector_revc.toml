# revision C: its RTL laid out with revision A's settings, core and pins (make revc-route)
include = "signoff/ranging_detector.limits.toml"
design = "designs/ranging_detector_revc.json"
related_clocks = [["clk", "s_axi_aclk"]]
# the flat layout with nine SRAMs takes its tools past their default time-outs
patience = 2

[files]
synth = "build/revc/synthesis/ranging_detector.v"
def = "build/revc/final/ranging_detector.def"
gds = "build/revc/final/ranging_detector.gds"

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

# revision A's grid and feed points
# the chip's grid joins the block only at its met5 pins on the west and east edges
# sources from scripts/power_sources.py on the routed DEF
[power]
corner = "ss_100C_1v60"
sources.VDD = [
    ["met5", 2.00, 38.08], ["met5", 2.00, 65.28], ["met5", 2.00, 92.48], ["met5", 2.00, 119.68],
    ["met5", 2.00, 146.88], ["met5", 2.00, 174.08], ["met5", 2.00, 201.28], ["met5", 2.00, 228.48],
    ["met5", 2.00, 255.68], ["met5", 2.00, 282.88], ["met5", 2.00, 310.08], ["met5", 2.00, 337.28],
    ["met5", 2.00, 364.48], ["met5", 2.00, 391.68], ["met5", 2.00, 418.88], ["met5", 2.00, 446.08],
    ["met5", 2.00, 473.28], ["met5", 2.00, 500.48], ["met5", 2.00, 527.68], ["met5", 2.00, 554.88],
    ["met5", 2.00, 582.08], ["met5", 2.00, 609.28], ["met5", 2.00, 636.48], ["met5", 2.00, 663.68],
    ["met5", 2.00, 690.88], ["met5", 2.00, 718.08], ["met5", 2.00, 745.28], ["met5", 2.00, 772.48],
    ["met5", 2.00, 799.68], ["met5", 2.00, 826.88], ["met5", 2.00, 854.08], ["met5", 2.00, 881.28],
    ["met5", 2.00, 908.48], ["met5", 2.00, 935.68], ["met5", 2.00, 962.88], ["met5", 2.00, 990.08],
    ["met5", 2.00, 1017.28], ["met5", 2.00, 1044.48], ["met5", 2.00, 1071.68], ["met5", 2.00, 1098.88],
    ["met5", 2.00, 1126.08], ["met5", 2.00, 1153.28], ["met5", 2.00, 1180.48], ["met5", 2.00, 1207.68],
    ["met5", 2.00, 1234.88], ["met5", 2.00, 1262.08], ["met5", 2.00, 1289.28], ["met5", 2.00, 1316.48],
    ["met5", 2.00, 1343.68], ["met5", 2.00, 1370.88], ["met5", 2.00, 1398.08], ["met5", 2.00, 1425.28],
    ["met5", 2.00, 1452.48], ["met5", 2.00, 1479.68], ["met5", 2.00, 1506.88], ["met5", 2.00, 1534.08],
    ["met5", 2.00, 1561.28], ["met5", 2.00, 1588.48], ["met5", 2.00, 1615.68], ["met5", 2.00, 1642.88],
    ["met5", 2.00, 1670.08], ["met5", 2.00, 1697.28], ["met5", 2.00, 1724.48], ["met5", 2.00, 1751.68],
    ["met5", 2.00, 1778.88], ["met5", 2.00, 1806.08], ["met5", 2.00, 1833.28], ["met5", 2.00, 1860.48],
    ["met5", 2.00, 1887.68], ["met5", 2.00, 1914.88], ["met5", 2.00, 1942.08], ["met5", 2.00, 1969.28],
    ["met5", 2.00, 1996.48], ["met5", 2.00, 2023.68], ["met5", 2.00, 2050.88], ["met5", 2.00, 2078.08],
    ["met5", 2.00, 2105.28], ["met5", 2.00, 2132.48], ["met5", 2.00, 2159.68], ["met5", 2.00, 2186.88],
    ["met5", 2.00, 2214.08], ["met5", 2.00, 2241.28], ["met5", 2.00, 2268.48], ["met5", 2.00, 2295.68],
    ["met5", 2.00, 2322.88], ["met5", 2.00, 2350.08], ["met5", 2.00, 2377.28], ["met5", 2.00, 2404.48],
    ["met5", 2.00, 2431.68], ["met5", 2.00, 2458.88], ["met5", 2.00, 2486.08], ["met5", 2.00, 2513.28],
    ["met5", 2.00, 2540.48], ["met5", 2.00, 2567.68], ["met5", 2.00, 2594.88], ["met5", 2.00, 2622.08],
    ["met5", 2.00, 2649.28], ["met5", 2.00, 2676.48], ["met5", 2.00, 2703.68], ["met5", 2303.98, 38.08],
    ["met5", 2303.98, 65.28], ["met5", 2303.98, 92.48], ["met5", 2303.98, 119.68], ["met5", 2303.98, 146.88],
    ["met5", 2303.98, 174.08], ["met5", 2303.98, 201.28], ["met5", 2303.98, 228.48], ["met5", 2303.98, 255.68],
    ["met5", 2303.98, 282.88], ["met5", 2303.98, 310.08], ["met5", 2303.98, 337.28], ["met5", 2303.98, 364.48],
    ["met5", 2303.98, 391.68], ["met5", 2303.98, 418.88], ["met5", 2303.98, 446.08], ["met5", 2303.98, 473.28],
    ["met5", 2303.98, 500.48], ["met5", 2303.98, 527.68], ["met5", 2303.98, 554.88], ["met5", 2303.98, 582.08],
    ["met5", 2303.98, 609.28], ["met5", 2303.98, 636.48], ["met5", 2303.98, 663.68], ["met5", 2303.98, 690.88],
    ["met5", 2303.98, 718.08], ["met5", 2303.98, 745.28], ["met5", 2303.98, 772.48], ["met5", 2303.98, 799.68],
    ["met5", 2303.98, 826.88], ["met5", 2303.98, 854.08], ["met5", 2303.98, 881.28], ["met5", 2303.98, 908.48],
    ["met5", 2303.98, 935.68], ["met5", 2303.98, 962.88], ["met5", 2303.98, 990.08], ["met5", 2303.98, 1017.28],
    ["met5", 2303.98, 1044.48], ["met5", 2303.98, 1071.68], ["met5", 2303.98, 1098.88], ["met5", 2303.98, 1126.08],
    ["met5", 2303.98, 1153.28], ["met5", 2303.98, 1180.48], ["met5", 2303.98, 1207.68], ["met5", 2303.98, 1234.88],
    ["met5", 2303.98, 1262.08], ["met5", 2303.98, 1289.28], ["met5", 2303.98, 1316.48], ["met5", 2303.98, 1343.68],
    ["met5", 2303.98, 1370.88], ["met5", 2303.98, 1398.08], ["met5", 2303.98, 1425.28], ["met5", 2303.98, 1452.48],
    ["met5", 2303.98, 1479.68], ["met5", 2303.98, 1506.88], ["met5", 2303.98, 1534.08], ["met5", 2303.98, 1561.28],
    ["met5", 2303.98, 1588.48], ["met5", 2303.98, 1615.68], ["met5", 2303.98, 1642.88], ["met5", 2303.98, 1670.08],
    ["met5", 2303.98, 1697.28], ["met5", 2303.98, 1724.48], ["met5", 2303.98, 1751.68], ["met5", 2303.98, 1778.88],
    ["met5", 2303.98, 1806.08], ["met5", 2303.98, 1833.28], ["met5", 2303.98, 1860.48], ["met5", 2303.98, 1887.68],
    ["met5", 2303.98, 1914.88], ["met5", 2303.98, 1942.08], ["met5", 2303.98, 1969.28], ["met5", 2303.98, 1996.48],
    ["met5", 2303.98, 2023.68], ["met5", 2303.98, 2050.88], ["met5", 2303.98, 2078.08], ["met5", 2303.98, 2105.28],
    ["met5", 2303.98, 2132.48], ["met5", 2303.98, 2159.68], ["met5", 2303.98, 2186.88],
]
sources.VSS = [
    ["met5", 2.00, 24.48], ["met5", 2.00, 51.68], ["met5", 2.00, 78.88], ["met5", 2.00, 106.08],
    ["met5", 2.00, 133.28], ["met5", 2.00, 160.48], ["met5", 2.00, 187.68], ["met5", 2.00, 214.88],
    ["met5", 2.00, 242.08], ["met5", 2.00, 269.28], ["met5", 2.00, 296.48], ["met5", 2.00, 323.68],
    ["met5", 2.00, 350.88], ["met5", 2.00, 378.08], ["met5", 2.00, 405.28], ["met5", 2.00, 432.48],
    ["met5", 2.00, 459.68], ["met5", 2.00, 486.88], ["met5", 2.00, 514.08], ["met5", 2.00, 541.28],
    ["met5", 2.00, 568.48], ["met5", 2.00, 595.68], ["met5", 2.00, 622.88], ["met5", 2.00, 650.08],
    ["met5", 2.00, 677.28], ["met5", 2.00, 704.48], ["met5", 2.00, 731.68], ["met5", 2.00, 758.88],
    ["met5", 2.00, 786.08], ["met5", 2.00, 813.28], ["met5", 2.00, 840.48], ["met5", 2.00, 867.68],
    ["met5", 2.00, 894.88], ["met5", 2.00, 922.08], ["met5", 2.00, 949.28], ["met5", 2.00, 976.48],
    ["met5", 2.00, 1003.68], ["met5", 2.00, 1030.88], ["met5", 2.00, 1058.08], ["met5", 2.00, 1085.28],
    ["met5", 2.00, 1112.48], ["met5", 2.00, 1139.68], ["met5", 2.00, 1166.88], ["met5", 2.00, 1194.08],
    ["met5", 2.00, 1221.28], ["met5", 2.00, 1248.48], ["met5", 2.00, 1275.68], ["met5", 2.00, 1302.88],
    ["met5", 2.00, 1330.08], ["met5", 2.00, 1357.28], ["met5", 2.00, 1384.48], ["met5", 2.00, 1411.68],
    ["met5", 2.00, 1438.88], ["met5", 2.00, 1466.08], ["met5", 2.00, 1493.28], ["met5", 2.00, 1520.48],
    ["met5", 2.00, 1547.68], ["met5", 2.00, 1574.88], ["met5", 2.00, 1602.08], ["met5", 2.00, 1629.28],
    ["met5", 2.00, 1656.48], ["met5", 2.00, 1683.68], ["met5", 2.00, 1710.88], ["met5", 2.00, 1738.08],
    ["met5", 2.00, 1765.28], ["met5", 2.00, 1792.48], ["met5", 2.00, 1819.68], ["met5", 2.00, 1846.88],
    ["met5", 2.00, 1874.08], ["met5", 2.00, 1901.28], ["met5", 2.00, 1928.48], ["met5", 2.00, 1955.68],
    ["met5", 2.00, 1982.88], ["met5", 2.00, 2010.08], ["met5", 2.00, 2037.28], ["met5", 2.00, 2064.48],
    ["met5", 2.00, 2091.68], ["met5", 2.00, 2118.88], ["met5", 2.00, 2146.08], ["met5", 2.00, 2173.28],
    ["met5", 2.00, 2200.48], ["met5", 2.00, 2227.68], ["met5", 2.00, 2254.88], ["met5", 2.00, 2282.08],
    ["met5", 2.00, 2309.28], ["met5", 2.00, 2336.48], ["met5", 2.00, 2363.68], ["met5", 2.00, 2390.88],
    ["met5", 2.00, 2418.08], ["met5", 2.00, 2445.28], ["met5", 2.00, 2472.48], ["met5", 2.00, 2499.68],
    ["met5", 2.00, 2526.88], ["met5", 2.00, 2554.08], ["met5", 2.00, 2581.28], ["met5", 2.00, 2608.48],
    ["met5", 2.00, 2635.68], ["met5", 2.00, 2662.88], ["met5", 2.00, 2690.08], ["met5", 2.00, 2717.28],
    ["met5", 2303.98, 24.48], ["met5", 2303.98, 51.68], ["met5", 2303.98, 78.88], ["met5", 2303.98, 106.08],
    ["met5", 2303.98, 133.28], ["met5", 2303.98, 160.48], ["met5", 2303.98, 187.68], ["met5", 2303.98, 214.88],
    ["met5", 2303.98, 242.08], ["met5", 2303.98, 269.28], ["met5", 2303.98, 296.48], ["met5", 2303.98, 323.68],
    ["met5", 2303.98, 350.88], ["met5", 2303.98, 378.08], ["met5", 2303.98, 405.28], ["met5", 2303.98, 432.48],
    ["met5", 2303.98, 459.68], ["met5", 2303.98, 486.88], ["met5", 2303.98, 514.08], ["met5", 2303.98, 541.28],
    ["met5", 2303.98, 568.48], ["met5", 2303.98, 595.68], ["met5", 2303.98, 622.88], ["met5", 2303.98, 650.08],
    ["met5", 2303.98, 677.28], ["met5", 2303.98, 704.48], ["met5", 2303.98, 731.68], ["met5", 2303.98, 758.88],
    ["met5", 2303.98, 786.08], ["met5", 2303.98, 813.28], ["met5", 2303.98, 840.48], ["met5", 2303.98, 867.68],
    ["met5", 2303.98, 894.88], ["met5", 2303.98, 922.08], ["met5", 2303.98, 949.28], ["met5", 2303.98, 976.48],
    ["met5", 2303.98, 1003.68], ["met5", 2303.98, 1030.88], ["met5", 2303.98, 1058.08], ["met5", 2303.98, 1085.28],
    ["met5", 2303.98, 1112.48], ["met5", 2303.98, 1139.68], ["met5", 2303.98, 1166.88], ["met5", 2303.98, 1194.08],
    ["met5", 2303.98, 1221.28], ["met5", 2303.98, 1248.48], ["met5", 2303.98, 1275.68], ["met5", 2303.98, 1302.88],
    ["met5", 2303.98, 1330.08], ["met5", 2303.98, 1357.28], ["met5", 2303.98, 1384.48], ["met5", 2303.98, 1411.68],
    ["met5", 2303.98, 1438.88], ["met5", 2303.98, 1466.08], ["met5", 2303.98, 1493.28], ["met5", 2303.98, 1520.48],
    ["met5", 2303.98, 1547.68], ["met5", 2303.98, 1574.88], ["met5", 2303.98, 1602.08], ["met5", 2303.98, 1629.28],
    ["met5", 2303.98, 1656.48], ["met5", 2303.98, 1683.68], ["met5", 2303.98, 1710.88], ["met5", 2303.98, 1738.08],
    ["met5", 2303.98, 1765.28], ["met5", 2303.98, 1792.48], ["met5", 2303.98, 1819.68], ["met5", 2303.98, 1846.88],
    ["met5", 2303.98, 1874.08], ["met5", 2303.98, 1901.28], ["met5", 2303.98, 1928.48], ["met5", 2303.98, 1955.68],
    ["met5", 2303.98, 1982.88], ["met5", 2303.98, 2010.08], ["met5", 2303.98, 2037.28], ["met5", 2303.98, 2064.48],
    ["met5", 2303.98, 2091.68], ["met5", 2303.98, 2118.88], ["met5", 2303.98, 2146.08], ["met5", 2303.98, 2173.28],
    ["met5", 2303.98, 2200.48],
]
