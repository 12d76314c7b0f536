# Constraints of one level and mode as handed over, resolved on the final layout
if {[info exists ::env(MACRO_LEFS)]} {
    source $::env(FLOW_DIR)/top/read_views.tcl
} else {
    source $::env(FLOW_DIR)/common/read_corners.tcl
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Constraints
# Behind the tree each port budget counts from the register whose clock arrival lies nearest the
# mean, and the writer names that register as the delay's reference pin.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)

# A port delay left without its reference pin would count from the ideal clock edge, so the file is
# refused.
set written [open $::env(OUT)]
foreach line [split [read $written] "\n"] {
    if {[regexp {^set_(input|output)_delay } $line] && ![string match "* -reference_pin *" $line]} {
        error "$::env(OUT) times a port from the ideal clock edge: $line"
    }
}
close $written
