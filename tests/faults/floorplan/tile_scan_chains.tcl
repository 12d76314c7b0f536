# Chains not stitched yet: the scan inputs drive nothing
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        $iterm disconnect
    }
}
