# qrd_tile clock tree and the timing repair behind it
source $::env(FLOW_DIR)/common/read_corners.tcl
read_db $::env(IN)
source $::env(FLOW_DIR)/common/place_setup.tcl

# Tree
# The tree is built of LVT buffers: with RVT ones it took seven levels and about 290 ps from the clock
# pin to the flops, over the 240 ps that the tile may take, and LVT brings it to about 215 ps.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_size 24 -max_skew 40
report_cts

# Constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which exists only now, so
# the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 12
detailed_placement
check_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/report_timing.tcl
source $::env(FLOW_DIR)/common/report_clock.tcl
write_db $::env(OUT)
