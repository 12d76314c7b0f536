# Rotation tile, hardened once and placed once for each beam by the top (N = 12 at the RTL freeze).
kind = "block"
kit = "asap7"

# Planned size: about 25,000 cells by the requirements (trial synthesis gave 32,782 at N = 12); the bar is twice the estimate.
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

# Outline at the RTL freeze: the frozen tile's cells (4,856 um2 with scan flops) at 60% utilization
# give a 120.42 x 67.23 um core and a 122.58 x 69.39 um outline.
[[goal]]
figure = "die_area_um2"
max = 8506.0
