# VSS without its M9 straps
foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} { odb::dbSBox_destroy $wire }
    }
}
