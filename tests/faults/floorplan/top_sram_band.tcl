# Weight buffer lifted into the tile rows, in the centre channel
set buffer ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [string match *weight* [$inst getName]]} { set buffer $inst }
}
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation $x [expr {300 * $dbu}]
$buffer setPlacementStatus FIRM
