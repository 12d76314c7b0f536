# CABASA-QRD top after ECO 2 at the 850 MHz grade: the ECO'd layout at the grade's period
include = ["signoff/qrd_top_eco2.limits.toml", "signoff/qrd_top_shared.toml", "signoff/qrd_top_eco2_shared.toml"]
design = "designs/qrd_top_eco2.json"

[[mode]]
name = "func"
sdc = ["constraints/qrd_top_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# The tile of release 1.2, unchanged by either ECO; its power comes from the tile's sign-off run at this grade
[[macro]]
name = "qrd_tile"
report = "build/signoff/qrd_tile/report.json"
lef = "build/qrd_top/views/qrd_tile.lef"
gds = "build/qrd_tile/final/qrd_tile.gds"
lib = { slow = "build/qrd_top/views/qrd_tile_ss.lib", typical = "build/qrd_top/views/qrd_tile_tt.lib", fast = "build/qrd_top/views/qrd_tile_ff.lib" }

# Hand-off views of the ECO'd top: the constraints of each mode, and the checksum list of every view,
# committed under release/eco2/ and written again by make release-eco2. No entry of release 1.2 or of ECO 1
# matches these files, and these match none of its files.
[[rebuilt]]
committed = "release/eco2/qrd_top_eco2_*.sdc"
built = "build/release/eco2/qrd_top_eco2_*.sdc"

[[rebuilt]]
committed = "release/eco2/files.txt"
built = "build/release/eco2/files.txt"
