# Kit views at the slow corner
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}

# Tile and SRAM views of a level that has them, after the kit's
# The SRAM views are in ns and pF, so they come after the cells, which set the session's units.
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}
