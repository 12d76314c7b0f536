# Routing of an ECO's touched nets, the routed database and its timing

# Routing of the touched nets
# Only the nets that the ECO created or whose pins changed lose their wires and are routed again, on
# the terms of the routing stage: global routes first, then the detailed router on top of the
# existing wiring.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(CONGESTION)
puts "nets routed again: [dict size $touched]"
set list [open $::env(NETS) w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
detailed_route -output_drc $::env(DRC) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(OUT)

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set parasitics [file rootname $::env(OUT)].spef
write_spef $parasitics
read_spef $parasitics
source $::env(FLOW_DIR)/common/report_routed.tcl
source $::env(FLOW_DIR)/top/report_clock.tcl

# Slack of the ECO's endpoints, the registers and ports in endpoint_cells and endpoint_ports
set endpoints {}
foreach inst $endpoint_cells {
    lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}
foreach port $endpoint_ports {
    lappend endpoints [get_ports $port]
}
set endpoints [concat {*}$endpoints]
set summary [open $::env(REPORT) a]
foreach corner {SS FF} {
    foreach side {max min} {
        set worst [lindex [find_timing_paths -to $endpoints -path_delay $side -corner $corner -group_path_count 1] 0]
        puts $summary "ECO endpoints $corner $side slack [format %.1f [get_property $worst slack]]"
    }
}
close $summary
