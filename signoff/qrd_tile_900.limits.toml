# Rotation tile at the 900 MHz speed grade: the same tile, outline and pins as at 850 MHz, closed
# so that one layout meets both grades.
kind = "block"
kit = "asap7"

# Planned size: about 25,000 cells by the requirements (32,782 at the RTL freeze); the bar is twice the estimate.
cells = 50000

# The tile's share of the 3% static drop; the top has the other 2%.
[limits]
ir_drop_pct = 1.0

# M1 to M6 inside the tile; M7 and up belong to the top.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 900 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The outline of the 850 MHz grade, which the top's floorplan is built around.
[[goal]]
figure = "die_area_um2"
max = 8506.0
