# CABASA-QRD top: implementation settings on top of the specification's limits
include = "signoff/qrd_top.limits.toml"
design = "designs/qrd_top.json"

[files]
synth = "build/qrd_top/synth/synth.v"
def = "build/qrd_top/final/qrd_top.def"
gds = "build/qrd_top/final/qrd_top.gds"

# Bump array: one feed point a bump, at the middle of its pad on the M9 strap below it. VDD bumps sit
# on every other VDD strap (x = 17.5 + 50 j um) every 50 um from y = 25 um, and VSS bumps likewise on
# every other VSS strap (x = 5 + 50 j um) from y = 50 um.
[power]
sources.VDD = [
    ["M9", 17.5, 25.0], ["M9", 17.5, 75.0], ["M9", 17.5, 125.0], ["M9", 17.5, 175.0], ["M9", 17.5, 225.0], ["M9", 17.5, 275.0], ["M9", 17.5, 325.0], ["M9", 17.5, 375.0], ["M9", 17.5, 425.0], ["M9", 17.5, 475.0], ["M9", 17.5, 525.0],
    ["M9", 67.5, 25.0], ["M9", 67.5, 75.0], ["M9", 67.5, 125.0], ["M9", 67.5, 175.0], ["M9", 67.5, 225.0], ["M9", 67.5, 275.0], ["M9", 67.5, 325.0], ["M9", 67.5, 375.0], ["M9", 67.5, 425.0], ["M9", 67.5, 475.0], ["M9", 67.5, 525.0],
    ["M9", 117.5, 25.0], ["M9", 117.5, 75.0], ["M9", 117.5, 125.0], ["M9", 117.5, 175.0], ["M9", 117.5, 225.0], ["M9", 117.5, 275.0], ["M9", 117.5, 325.0], ["M9", 117.5, 375.0], ["M9", 117.5, 425.0], ["M9", 117.5, 475.0], ["M9", 117.5, 525.0],
    ["M9", 167.5, 25.0], ["M9", 167.5, 75.0], ["M9", 167.5, 125.0], ["M9", 167.5, 175.0], ["M9", 167.5, 225.0], ["M9", 167.5, 275.0], ["M9", 167.5, 325.0], ["M9", 167.5, 375.0], ["M9", 167.5, 425.0], ["M9", 167.5, 475.0], ["M9", 167.5, 525.0],
    ["M9", 217.5, 25.0], ["M9", 217.5, 75.0], ["M9", 217.5, 125.0], ["M9", 217.5, 175.0], ["M9", 217.5, 225.0], ["M9", 217.5, 275.0], ["M9", 217.5, 325.0], ["M9", 217.5, 375.0], ["M9", 217.5, 425.0], ["M9", 217.5, 475.0], ["M9", 217.5, 525.0],
]
sources.VSS = [
    ["M9", 5.0, 50.0], ["M9", 5.0, 100.0], ["M9", 5.0, 150.0], ["M9", 5.0, 200.0], ["M9", 5.0, 250.0], ["M9", 5.0, 300.0], ["M9", 5.0, 350.0], ["M9", 5.0, 400.0], ["M9", 5.0, 450.0], ["M9", 5.0, 500.0], ["M9", 5.0, 550.0],
    ["M9", 55.0, 50.0], ["M9", 55.0, 100.0], ["M9", 55.0, 150.0], ["M9", 55.0, 200.0], ["M9", 55.0, 250.0], ["M9", 55.0, 300.0], ["M9", 55.0, 350.0], ["M9", 55.0, 400.0], ["M9", 55.0, 450.0], ["M9", 55.0, 500.0], ["M9", 55.0, 550.0],
    ["M9", 105.0, 50.0], ["M9", 105.0, 100.0], ["M9", 105.0, 150.0], ["M9", 105.0, 200.0], ["M9", 105.0, 250.0], ["M9", 105.0, 300.0], ["M9", 105.0, 350.0], ["M9", 105.0, 400.0], ["M9", 105.0, 450.0], ["M9", 105.0, 500.0], ["M9", 105.0, 550.0],
    ["M9", 155.0, 50.0], ["M9", 155.0, 100.0], ["M9", 155.0, 150.0], ["M9", 155.0, 200.0], ["M9", 155.0, 250.0], ["M9", 155.0, 300.0], ["M9", 155.0, 350.0], ["M9", 155.0, 400.0], ["M9", 155.0, 450.0], ["M9", 155.0, 500.0], ["M9", 155.0, 550.0],
    ["M9", 205.0, 50.0], ["M9", 205.0, 100.0], ["M9", 205.0, 150.0], ["M9", 205.0, 200.0], ["M9", 205.0, 250.0], ["M9", 205.0, 300.0], ["M9", 205.0, 350.0], ["M9", 205.0, 400.0], ["M9", 205.0, 450.0], ["M9", 205.0, 500.0], ["M9", 205.0, 550.0],
    ["M9", 255.0, 50.0], ["M9", 255.0, 100.0], ["M9", 255.0, 150.0], ["M9", 255.0, 200.0], ["M9", 255.0, 250.0], ["M9", 255.0, 300.0], ["M9", 255.0, 350.0], ["M9", 255.0, 400.0], ["M9", 255.0, 450.0], ["M9", 255.0, 500.0], ["M9", 255.0, 550.0],
]

[[mode]]
name = "func"
sdc = ["constraints/qrd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_shift.sdc"]

# The tile, hardened once; its views come from the tile's own database
[[macro]]
name = "qrd_tile"
lef = "build/qrd_top/views/qrd_tile.lef"
gds = "build/qrd_tile/final/qrd_tile.gds"
lib = { slow = "build/qrd_top/views/qrd_tile_ss.lib", typical = "build/qrd_top/views/qrd_tile_tt.lib", fast = "build/qrd_top/views/qrd_tile_ff.lib" }

# SRAMs, with our own simulation models (the kit's ship empty or OR each write into the word)
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

# Scan ports in functional mode, and every data port in shift, take half the period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["snap_*", "chan_*", "out_*", "s_axi_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "rst_n", "axi_rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

# Both resets are asserted asynchronously and leave through two-stage synchronizers on clk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops on clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after placement"

# Every AXI response is OKAY: an unmapped address reads 0 and ignores a write, as the interface states.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every transfer with OKAY, so both response codes are constant"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are word aligned, so the two byte-address bits below the word are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 14, so the upper data bits and their byte strobes are never read"
