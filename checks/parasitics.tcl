# Parasitics of one level: extracted from a routed layout, estimated from a placed one
set platform $::env(PLATFORM)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
    read_lef $lef
}
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

if {$::env(ROUTED)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    puts "parasitics: extracted from the routed layout $::env(DEF)"
} else {
    # Placement estimates as the flow makes them: the kit's layer values, clock wires on M5.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(SPEF)
    puts "parasitics: estimated from the placed layout $::env(DEF)"
}
