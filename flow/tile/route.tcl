# qrd_tile global and detailed routing, with timing repair on the global routes
source $::env(FLOW_DIR)/common/read_corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

# Global route
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(CONGESTION) -verbose

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(CONGESTION)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Detailed route
# Signal wires stay on M2 and above, as the global routes do. The cells' LEF views hold no V0, so
# the router cannot see that an M1 wire across a pin encloses the pin's V0 on every side, which the
# rule deck forbids (V0.M1.AUX.3).
detailed_route -output_drc $::env(DRC) -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
write_db $::env(OUT)
write_def $::env(DEF_OUT)

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
source $::env(FLOW_DIR)/common/report_routed.tcl
