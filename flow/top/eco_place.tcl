# Placement of an ECO's new cells in free sites; global_nets names the nets left out of the aims

# Placement in free sites
# Each new cell aims at the mean of the cells that drive its inputs and take its output, new cells by
# their own aims, found over a few rounds. Clock, scan enable and reset nets are left out, since they
# reach every cell. It then takes the nearest run of filler cells in a row that is wide enough; the
# fillers under it are removed and the gap that remains is filled again by the finishing stage, so no
# start cell moves.
set new_cells {}
foreach inst $added { dict set new_cells $inst 1 }
proc is_new {inst} { dict exists $::new_cells $inst }
set aims {}
foreach round {1 2 3 4 5 6} {
    foreach inst $added {
        set points {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$term getMTerm] getName]
            if {$pin in {CLK SE SI} || [$net getName] in $global_nets} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$other isOutputSignal] == [$term isOutputSignal]} continue
                if {[is_new $peer]} {
                    if {[dict exists $aims $peer]} { lappend points [dict get $aims $peer] }
                } else {
                    lappend points [$peer getLocation]
                }
            }
        }
        if {[llength $points]} {
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            dict set aims $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }
}

# Filler runs by row
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc runs_of {y} {
    if {[dict exists $::runs $y]} { return [dict get $::runs $y] }
    set runs {}
    set run {}
    foreach filler [lsort -integer -index 0 [dict get $::fillers $y]] {
        if {[llength $run] && [lindex $filler 0] != [lindex $run end 1]} {
            lappend runs $run
            set run {}
        }
        lappend run $filler
    }
    if {[llength $run]} { lappend runs $run }
    dict set ::runs $y $runs
    return $runs
}
set runs {}

proc by_distance {aim a b} {
    expr {abs($a - $aim) - abs($b - $aim)}
}
set removed 0
foreach inst $added {
    lassign [dict get $aims $inst] aim_x aim_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [lsort -integer -command [list by_distance $aim_y] [dict keys $fillers]] {
        set dy [expr {abs($y - $aim_y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} break
        foreach run [runs_of $y] {
            set start [lindex $run 0 0]
            set end [lindex $run end 1]
            if {$end - $start < $width} continue
            set x [expr {min(max($aim_x, $start), $end - $width)}]
            set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
            set cost [expr {abs($x - $aim_x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $run]
            }
        }
    }
    if {$best eq ""} { error "no free site for [$inst getName]" }
    lassign $best cost x y run
    set kept {}
    foreach filler [dict get $fillers $y] {
        lassign $filler left right filler_inst
        if {$left < $x + $width && $right > $x} {
            odb::dbInst_destroy $filler_inst
            incr removed
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    dict unset runs $y
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "ECO cells placed; fillers removed: $removed"
