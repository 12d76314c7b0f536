# qrd_tile finish: fill, final checks and the hand-off database, DEF and netlist
source $::env(FLOW_DIR)/common/read_corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

# Fill
# Plain fillers of each threshold voltage only: decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Final checks
set markers [finish_route]
set wiring [check_wiring]
set antennas [check_antennas]

# Hand-off views, written before extraction, which drops the router's patches
write_db $::env(OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUT)

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
source $::env(FLOW_DIR)/common/report_routed.tcl
set checks [open $::env(REPORT) a]
puts $checks "router markers $markers, wiring faults $wiring, antenna violations $antennas"
close $checks
if {$markers + $wiring + $antennas > 0} {
    error "the finished tile has $markers router markers, $wiring wiring faults and $antennas antenna violations"
}
