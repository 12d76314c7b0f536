# CABASA-QRD top after ECO 2: the base top's limits, unchanged.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: about 12,000 cells; the bar is twice that.
cells = 24000

# The top's share of the 3% static drop; each tile has the other 1%.
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every SRAM counts as 5 mW in the drop analysis.
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_64x256 = 5.0
fakeram7_128x64 = 5.0

# Core clock, 850 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, the core clock divided by two.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Snapshot and channel-vector streams: half the core period outside.
[[timing.port]]
name = ["snap_*", "chan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Weight and factor-row stream: 45% of the core period outside.
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite and its interrupt: 55% of the AXI period outside.
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# A 96-snapshot group with four layers repeats every 2,500 cycles at most in the sustained run.
[[goal]]
figure = "bench_group_cycles"
max = 2500
