# qrd_top fill, final checks and the hand-off database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/top/read_views.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

# Fill
# Plain fillers of each threshold voltage fill every row to the end: a row next to LVT or SLVT cells
# needs a filler of the same implant, and decap cells placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Hand-off views
# The DEF and the database are written before extraction, which drops the router's patches.
write_db $::env(OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUT)

# Parasitics and timing
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
# The timer takes the extracted values only once they are read back.
read_spef $::env(SPEF_OUT)
source $::env(FLOW_DIR)/common/report_routed.tcl
source $::env(FLOW_DIR)/top/report_clock.tcl
