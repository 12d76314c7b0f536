# A 12 um channel between tiles 3 and 4: tiles 4 to 7 move up
set below [[find_tile 3] getBBox]
set above [[find_tile 4] getBBox]
set shift [expr {12 * $dbu - ([$above yMin] - [$below yMax])}]
foreach k {4 5 6 7} {
    set tile [find_tile $k]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation $x [expr {$y + $shift}]
    $tile setPlacementStatus FIRM
}
