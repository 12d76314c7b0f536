# Rotation tile at the 850 MHz grade: implementation settings on top of the specification's limits
include = ["signoff/qrd_tile.limits.toml", "signoff/qrd_tile_shared.toml"]
design = "designs/qrd_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/qrd_tile_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/qrd_tile_shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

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
