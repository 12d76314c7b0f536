# Rotation tile at the 900 MHz grade: the same layout as at 850 MHz, at the shorter period
include = ["signoff/qrd_tile_900.limits.toml", "signoff/qrd_tile_shared.toml"]
design = "designs/qrd_tile_900.json"

[[mode]]
name = "func"
sdc = ["constraints/qrd_tile_func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/qrd_tile_shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# Chain ports, from the hop between neighbouring tiles (specification, Tile port budgets), at the
# 1,111 ps period: inputs arrive 235 ps after the clock, outputs may leave 876 ps before the next edge.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.876]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 9.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Hand-off views, committed under release/ and written again by make release-tile
[[rebuilt]]
committed = "release/qrd_tile.lef"
built = "build/release/qrd_tile.lef"

[[rebuilt]]
committed = "release/qrd_tile_*.lib"
built = "build/release/qrd_tile_*.lib"

[[rebuilt]]
committed = "release/qrd_tile_900_*.sdc"
built = "build/release/qrd_tile_900_*.sdc"
