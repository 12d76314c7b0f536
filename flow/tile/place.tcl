# qrd_tile global placement, timing driven
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)
source $::env(FLOW_DIR)/common/place_setup.tcl

# Port buffers
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -random_seed 1
estimate_parasitics -placement
repair_design

source $::env(FLOW_DIR)/common/report_timing.tcl
write_db $::env(OUT)
