# A tenth of the core's area of logic taken out
set rows 0.0
foreach row [$block getRows] {
    set rows [expr {$rows + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set removed 0.0
foreach inst [$block getInsts] {
    if {$removed > 0.1 * $rows} break
    set master [$inst getMaster]
    if {![regexp {^(AO|OA|FA|AND|OR|XOR|XNOR|NAND|NOR|MAJ)} [$master getName]]} continue
    set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
}
