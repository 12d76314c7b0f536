# Rotation tile: implementation settings on top of the specification's limits
include = "signoff/qrd_tile.limits.toml"
design = "designs/qrd_tile.json"

[files]
synth = "build/qrd_tile/synth/synth.v"
def = "build/qrd_tile/final/qrd_tile.def"
gds = "build/qrd_tile/final/qrd_tile.gds"

# The tile is tested where it stands in the top testbench, which needs the top's SRAM models.
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/qrd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_tile_shift.sdc"]

# Chain ports, from the hop between neighbouring tiles (specification, Tile port budgets): the
# sending tile has 200 ps from its clock to its pin and the channel 35 ps, so an input arrives
# 235 ps after the clock and an output may leave the period less 235 ps for the receiving tile.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 9.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Test mode enters every tile so that the chain of tiles carries the top's test ports, but only the
# top's clock multiplexer reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no clock multiplexer; test_mode is read at the top only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after placement"

# Hand-off views, committed under release/ and written again by make release-tile
[[rebuilt]]
committed = "release/qrd_tile.lef"
built = "build/release/qrd_tile.lef"

[[rebuilt]]
committed = "release/qrd_tile_*.lib"
built = "build/release/qrd_tile_*.lib"

[[rebuilt]]
committed = "release/qrd_tile_*.sdc"
built = "build/release/qrd_tile_*.sdc"
