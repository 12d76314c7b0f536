# Snapshot bank 0 turned to face the west edge
set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set bank $inst; break }
}
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM
