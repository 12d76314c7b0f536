# qrd_top global placement, timing driven
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)
source $::env(FLOW_DIR)/common/place_setup.tcl

# Port buffers
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Placement
# Repair waits for the scan stitching, which moves the scan output buffers to their ports.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1

source $::env(FLOW_DIR)/common/report_timing.tcl
write_db $::env(OUT)
