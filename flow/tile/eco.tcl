# qrd_tile ECO on the routed database: nets at the last rule markers routed again, and the last
# timing misses repaired on extracted wires
source $::env(FLOW_DIR)/common/read_corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM)/rcx_patterns.rules

# Nets at the markers
# Every signal net with a pin on a cell under a marker loses its wires and is routed again.
set nets {}
foreach marker $::env(ECO_MARKERS) {
    lassign [lmap value $marker { expr {int(round($value * $dbu))}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {$net ni $nets} { lappend nets $net }
        }
    }
}
puts "eco: [llength $nets] nets at the markers: [lmap net $nets { $net getName }]"

global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
# The router is deterministic, so another seed keeps it from laying the same wires again.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -or_seed 7 -output_drc $::env(DRC) -verbose 1
if {[file size $::env(DRC)] > 0} { error "the rerouted nets leave router markers, see $::env(DRC)" }

# Timing
# A repair runs only if the rerouted nets cost slack; each round is taken back if it lost ground.
extract_parasitics -ext_model_file $rules -for_timing
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
if {$worst_setup < 0 || $worst_hold < 0} {
    repair_routed_timing -rounds 3 -setup_margin 10 -hold_margin 10 -extract_args [list -ext_model_file $rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M6}
}
write_db $::env(OUT)

# Timing on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
source $::env(FLOW_DIR)/common/report_routed.tcl
