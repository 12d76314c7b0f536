# Rotation tile: settings of the one layout that both speed grades sign off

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
