# CABASA-QRD top: implementation settings on top of the specification's limits
include = "signoff/qrd_top.limits.toml"
design = "designs/qrd_top.json"

[files]
synth = "build/qrd_top/synth/synth.v"
def = "build/qrd_top/stitch/qrd_top_placed.def"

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
