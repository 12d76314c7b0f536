# CABASA-QRD top at the 850 MHz grade: implementation settings on top of the specification's limits
include = ["signoff/qrd_top.limits.toml", "signoff/qrd_top_shared.toml"]
design = "designs/qrd_top.json"

[files]
synth = "build/qrd_top/synth/synth.v"
def = "build/qrd_top/final/qrd_top.def"
gds = "build/qrd_top/final/qrd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_top_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# The tile, hardened once; its views come from the tile's own database, and its power from the
# tile's sign-off run at this grade
[[macro]]
name = "qrd_tile"
report = "build/signoff/qrd_tile/report.json"
lef = "build/qrd_top/views/qrd_tile.lef"
gds = "build/qrd_tile/final/qrd_tile.gds"
lib = { slow = "build/qrd_top/views/qrd_tile_ss.lib", typical = "build/qrd_top/views/qrd_tile_tt.lib", fast = "build/qrd_top/views/qrd_tile_ff.lib" }

# Hand-off views: the constraints of each mode, and the checksum list of every view (the netlists,
# parasitics and GDS files included), committed under release/ and written again by make release-top
[[rebuilt]]
committed = "release/qrd_top_*.sdc"
built = "build/release/qrd_top_*.sdc"

[[rebuilt]]
committed = "release/files.txt"
built = "build/release/files.txt"
