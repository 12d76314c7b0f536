# CABASA-QRD top after ECO 2: the group mark taken during the forward vectors and a group's descriptor,
# departure and ready decided at its first beat, on the routed top of release 1.3; shared by both speed
# grades

# The RTL with both ECOs' patches synthesized again, and the ECO'd layout
[files]
synth = "build/qrd_top_eco2/synth/synth.v"
def = "build/qrd_top_eco2/final/qrd_top_eco2.def"
gds = "build/qrd_top_eco2/final/qrd_top_eco2.gds"

# Placement is not kept as a whole, because the ECO removes the gates of the cones that it replaces;
# that no start cell that stays moves is held by the goal cells_moved below.
[frozen]
start = "build/qrd_top_eco1/final/qrd_top_eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_descriptor_queue.departing*", "u_descriptor_queue.head_moved*", "u_input_stage.half_moved*"]
reason = "the ECO's three new flops join the clock tree as sinks on the leaf of their neighbours' clock nearest to each; no clock cell is added, moved, removed or resized"

# Size of the change, from the ECO's design: the cones of the 196 changed endpoints, rebuilt from the
# synthesized patched RTL where no routed net is proved equal, with their fanout buffers and three flops;
# the gates that those cones replace are removed, and no start cell that stays is moved or resized.
# nets_rerouted counts the nets that the ECO creates (394) or removes (612) and those whose wiring
# changed (489), all but 33 of them nets whose pins changed.
[[goal]]
figure = "cells_added"
max = 392

[[goal]]
figure = "cells_removed"
max = 611

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1494
