# One level, or the top with every tile, for the timer: netlists, parasitics, constraints
# A timer may bring settings of its own that make it time as the sign-off timer does.
if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# The top's parasitics, then each tile's under its instance
read_spef $::env(SPEF)
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
    set tiles [get_cells -filter "ref_name == qrd_tile" *]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
    puts "parasitics: [llength $tiles] tiles from $::env(TILE_SPEF)"
}

# Behind the trees the port budgets count from the registers' mean clock arrival, as in the flow.
# Without this the SDC times every port from the ideal clock edge.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(FAULT_TCL)] && $::env(FAULT_TCL) ne ""} {
    source $::env(FAULT_TCL)
}
