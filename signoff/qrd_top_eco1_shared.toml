# CABASA-QRD top after ECO 1: the input saturation flag on the routed top of release 1.2, shared by
# both speed grades

# The patched RTL synthesized again, and the ECO'd layout
[files]
synth = "build/qrd_top_eco1/synth/synth.v"
def = "build/qrd_top_eco1/final/qrd_top_eco1.def"
gds = "build/qrd_top_eco1/final/qrd_top_eco1.gds"

[frozen]
start = "build/qrd_top/final/qrd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_input_stage.saturated*", "u_output_stage.record_saturated*", "u_output_stage.saturated*",
          "u_output_stage.port_saturated*", "u_regs.irq_status*3*", "u_regs.irq_enable*3*", "u_regs.clear_pulse*3*"]
reason = "the ECO's nine new flops join the clock tree as sinks, each on the leaf of its neighbours' clock nearest to it; no clock cell is added, moved or resized, and the new cells take free sites, so no start cell moves"

# Size of the change, from the ECO's design: 95 gates and 9 flops, no start cell removed, moved or
# resized, and the 228 nets that the ECO creates or whose pins change routed again, with a few more
# that the detailed router may rip up beside them.
[[goal]]
figure = "cells_added"
max = 104

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240
