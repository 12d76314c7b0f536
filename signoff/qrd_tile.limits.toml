# Rotation tile, hardened once and placed sixteen times by the top.
kind = "block"
kit = "asap7"

# Planned size: about 25,000 cells; the bar is twice that.
cells = 50000

# The tile's share of the 3% static drop; the top has the other 2%.
[limits]
ir_drop_pct = 1.0

# M1 to M6 inside the tile; M7 and up belong to the top.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 850 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
