# One cell against the east side of tile 2
set box [[find_tile 2] getBBox]
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + int(0.5 * $dbu)}] [expr {[$box yMin] + int(10.8 * $dbu)}]
        break
    }
}
