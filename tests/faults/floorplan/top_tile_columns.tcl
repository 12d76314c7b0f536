# Tile 9 not mirrored
set tile [find_tile 9]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation $x $y
$tile setPlacementStatus FIRM
