# Copy of a placed DEF with one fault, made by the case script
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc find_tile {index} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "qrd_tile" && [regexp {\[(\d+)\\?\]} [$inst getName] -> k] && $k == $index} {
            return $inst
        }
    }
    error "no tile $index"
}

proc pin_centre {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] \
        [[$box getTechLayer] getName]
}

source $::env(CASE)

write_def $::env(OUT)
