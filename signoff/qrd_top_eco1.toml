# CABASA-QRD top after ECO 1 at the 850 MHz grade: the ECO'd layout at the grade's period
include = ["signoff/qrd_top_eco1.limits.toml", "signoff/qrd_top_shared.toml", "signoff/qrd_top_eco1_shared.toml"]
design = "designs/qrd_top_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/qrd_top_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# The tile of release 1.2, unchanged; its power comes from the tile's sign-off run at this grade
[[macro]]
name = "qrd_tile"
report = "build/signoff/qrd_tile/report.json"
lef = "build/qrd_top/views/qrd_tile.lef"
gds = "build/qrd_tile/final/qrd_tile.gds"
lib = { slow = "build/qrd_top/views/qrd_tile_ss.lib", typical = "build/qrd_top/views/qrd_tile_tt.lib", fast = "build/qrd_top/views/qrd_tile_ff.lib" }

# Hand-off views of the ECO'd top: the constraints of each mode, and the checksum list of every view,
# committed under release/eco1/ and written again by make release-eco1. No entry of release 1.2
# matches these files, and these match none of its files.
[[rebuilt]]
committed = "release/eco1/qrd_top_eco1_*.sdc"
built = "build/release/eco1/qrd_top_eco1_*.sdc"

[[rebuilt]]
committed = "release/eco1/files.txt"
built = "build/release/eco1/files.txt"
